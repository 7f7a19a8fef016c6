# ============================================================================
# eco_ready.tcl  Reset term of q_ready on the routed database
# ============================================================================

# Functional ECO of release 1.1 on the level's handed-over database: the
# ready decode's output is ANDed with the active-low internal reset, so that
# q_ready and the internal acceptance are low at every edge at which the
# internal reset is asserted. One AND2 goes into fill beside the decode gate,
# only the changed nets and the wires crossing the new cell are rerouted, and
# eco_route.tcl then routes and fills.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(SVW_ECO_SOURCE)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(SVW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $source_dir/6_final.spef
read_spef -corner fast $source_dir/6_final.spef

proc point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc describe {inst} {
    lassign [point $inst] x y
    return [format "%s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
                [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc fanout {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
puts "== before"
report_checks -to [get_ports q_ready] -path_delay max -digits 1
report_checks -to [get_ports q_ready] -path_delay min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Ready decode
# ----------------------------------------------------------------------------
# From the q_ready pin back through its buffers to the first logic gate. The
# gate's output net also feeds the internal acceptance through a buffer, so
# the reset term is put at that gate and covers both.
set decode_net [[$block findBTerm q_ready] getNet]
while {1} {
    set driver [[$decode_net getFirstOutput] getInst]
    if {![is_buffer $driver]} {
        break
    }
    set decode_net [[$driver findITerm A] getNet]
}
set decode_gate $driver
if {![string match {u_query.u_ready*} [$decode_gate getName]]} {
    utl::error FLW 960 "q_ready is driven by [describe $decode_gate], outside the ready decode"
}
utl::info FLW 961 "decode gate [describe $decode_gate], net [$decode_net getName] with [fanout $decode_net] loads"

# ----------------------------------------------------------------------------
# Active-low internal reset
# ----------------------------------------------------------------------------
# The synchroniser's second stage has an inverted output only. Its AOI21 load
# is the bypass gate of the active-low reset (test_mode low: the second
# stage, test_mode high: rst_n), and its AO21 load the active-high one.
set second [$block findInst {u_reset_sync.sample_second$_DFF_P_}]
if {$second eq "NULL"} {
    utl::error FLW 962 "no second synchroniser stage"
}
set reset_low ""
foreach iterm [[[$second findITerm QN] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match AOI21* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A1"} {
        lappend reset_low [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {[llength $reset_low] != 1} {
    utl::error FLW 963 "expected one AOI21 bypass gate on the second stage, found [llength $reset_low]"
}
set reset_low [lindex $reset_low 0]

# The tap is the net of the active-low reset's buffer tree with a pin
# nearest the decode gate, among nets with room for one more load under the
# fanout limit of 32.
lassign [point $decode_gate] target_x target_y
set best_net  ""
set best_dist 0
set queue [list $reset_low]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set nearest ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [point $inst] x y
        set dist [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$nearest eq "" || $dist < $nearest} {
            set nearest $dist
        }
        if {![$iterm isOutputSignal] && [is_buffer $inst]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    if {[fanout $net] <= 24 && ($best_net eq "" || $nearest < $best_dist)} {
        set best_net  $net
        set best_dist $nearest
    }
}
set tap_net $best_net
utl::info FLW 964 "reset tap [$tap_net getName], [fanout $tap_net] loads, a pin [format %.1f [expr {$best_dist / double($dbu)}]] um from the decode gate"

# ----------------------------------------------------------------------------
# Site for the new cell
# ----------------------------------------------------------------------------
# A run of abutting fill cells (fillers and decaps) in a row near the decode
# gate whose widths add up exactly to the new cell's, so that no other cell
# moves and no new filler is needed. The nearest such run is taken.
set gate_master [[ord::get_db] findMaster AND2x4_ASAP7_75t_SL]
set gate_width  [$gate_master getWidth]
set row_height  [[lindex [$block getRows] 0] getSite]
set row_height  [$row_height getHeight]
set reach       [expr {15 * $dbu}]

set rows [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box yMin] - $target_y) > $reach || abs([$box xMin] - $target_x) > $reach} {
        continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set best ""
set best_dist 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
        set x0    [lindex $cells $first 0]
        set right $x0
        set run   {}
        for {set last $first} {$last < $count} {incr last} {
            lassign [lindex $cells $last] x_min x_max inst
            if {$x_min != $right} {
                break
            }
            set right $x_max
            lappend run $inst
            if {$right - $x0 >= $gate_width} {
                break
            }
        }
        if {$right - $x0 != $gate_width} {
            continue
        }
        set dist [expr {abs($x0 + $gate_width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
        if {$best eq "" || $dist < $best_dist} {
            set best      [list $x0 $y $run]
            set best_dist $dist
        }
    }
}
if {$best eq ""} {
    utl::error FLW 965 "no run of fill cells of the new cell's width within 15 um of the decode gate"
}
lassign $best gate_x gate_y fill_run
set orient [[lindex $fill_run 0] getOrient]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The incremental global route starts before the first edit, so that it
# routes the new net too.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

foreach inst $fill_run {
    utl::info FLW 966 "fill removed: [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}

set gate [odb::dbInst_create $block $gate_master eco_ready_reset_gate]
$gate setOrient $orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED

# The decode gate drives the new net, and the AND2 takes over the old one
set decode_pin [$decode_gate findITerm Y]
set new_net    [odb::dbNet_create $block eco_ready_decode]
$decode_pin disconnect
$decode_pin connect $new_net
[$gate findITerm A] connect $new_net
[$gate findITerm B] connect $tap_net
[$gate findITerm Y] connect $decode_net
global_connect
utl::info FLW 967 "new cell [describe $gate]"

check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# The changed nets, and kept wires that cross the new cell on M1, V1 or M2,
# since such a wire blocks the cell's pin access.
set touched [dict create]
foreach net [list $decode_net $tap_net $new_net] {
    dict set touched [$net getName] $net
}
set box [$gate getBBox]
set x0  [expr {[$box xMin] - $dbu / 10}]
set x1  [expr {[$box xMax] + $dbu / 10}]
set y0  [$box yMin]
set y1  [$box yMax]
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set hit 0
    $path_itr begin [$net getWire]
    while {!$hit && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
                continue
            }
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
    }
}

set report [open $::env(REPORTS_DIR)/eco_ready_nets.txt w]
dict for {name net} $touched {
    puts $report $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $report
utl::info FLW 968 "[dict size $touched] nets to reroute: [dict keys $touched]"

# The builder's non-default rule on the tree's upper nets is dropped, as in
# the timing ECO, since the router holds those wires against the rails.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Placed database for the route
# ----------------------------------------------------------------------------
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

source $::env(SVW_LIB)/eco_route.tcl
