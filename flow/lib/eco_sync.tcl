# ============================================================================
# eco_sync.tcl  Test-mode hold leg of the reset synchroniser
# ============================================================================

# In test mode rst_n is a synchronous input with a minimum outside delay of
# 0, and the first synchroniser stage, clocked late in the tree, misses hold
# from it. A delay there would break the functional bound of one period on
# the same path, so the stage gets a second leg: an AO21 takes rst_n directly
# while test_mode is low, and rst_n ANDed with test_mode through a delay cell
# while it is high. Both legs carry rst_n, so the logic is unchanged. The AND
# comes before the delay because the timer ends the functional bound at the
# first pin that test_mode blocks, and a delay ahead of that pin would count.
# The new cells go into fill, only the changed nets and the wires crossing
# the new cells are rerouted, and eco_route.tcl then routes and fills.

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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
puts "== before"
report_checks -from [get_ports rst_n] -path_delay max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# First stage and the mode nets
# ----------------------------------------------------------------------------
# The stage's data net must come from the rst_n pin through its one input
# buffer, as the flow left it.
set first [$block findInst {u_reset_sync.sample_first$_DFF_P_}]
if {$first eq "NULL"} {
    utl::error FLW 970 "no first synchroniser stage"
}
set data_pin  [$first findITerm D]
set reset_net [$data_pin getNet]
set buffer    [driver_of $reset_net]
if {$buffer eq "NULL" || "rst_n" ni [lmap bterm [[[$buffer findITerm A] getNet] getBTerms] {$bterm getName}]} {
    utl::error FLW 971 "the first stage's data net [$reset_net getName] is not the rst_n input buffer's"
}

# test_mode reaches the logic through its input buffer and one inverter,
# whose input and output nets give the two selects
set mode_high ""
set mode_low  ""
set queue [list [[$block findBTerm test_mode] getNet]]
while {[llength $queue] && $mode_low eq ""} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match INV* $master]} {
            set mode_high $net
            set mode_low  [[[$iterm getInst] findITerm Y] getNet]
            break
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
if {$mode_low eq ""} {
    utl::error FLW 972 "no inverter of test_mode"
}
foreach net [list $reset_net $mode_high $mode_low] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 29} {
        utl::error FLW 973 "[$net getName] has $loads loads, no room for the new ones"
    }
}
utl::info FLW 974 "data net [$reset_net getName], selects [$mode_high getName] and [$mode_low getName]"

# ----------------------------------------------------------------------------
# Sites for the new cells
# ----------------------------------------------------------------------------
# Each cell takes the nearest run of abutting fill cells (fillers and decaps)
# whose widths add up exactly to its own, so that no other cell moves.
set gate_master   [[ord::get_db] findMaster AO21x1_ASAP7_75t_L]
set enable_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set delay_master  [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set reach        [expr {20 * $dbu}]

proc fill_site {master target_x target_y} {
    set width [$master getWidth]
    set rows  [dict create]
    foreach inst [$::block getInsts] {
        if {![string match FILLER_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box yMin] - $target_y) > $::reach || abs([$box xMin] - $target_x) > $::reach} {
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set best ""
    set best_dist 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set start 0} {$start < $count} {incr start} {
            set x0    [lindex $cells $start 0]
            set right $x0
            set run   {}
            for {set last $start} {$last < $count} {incr last} {
                lassign [lindex $cells $last] x_min x_max inst
                if {$x_min != $right || $right - $x0 >= $width} {
                    break
                }
                set right $x_max
                lappend run $inst
            }
            if {$right - $x0 != $width} {
                continue
            }
            set dist [expr {abs($x0 + $width / 2 - $target_x) + abs($y + $::row_height / 2 - $target_y)}]
            if {$best eq "" || $dist < $best_dist} {
                set best      [list $x0 $y $run]
                set best_dist $dist
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 975 "no run of fill cells [$master getName] wide within 20 um"
    }
    return $best
}

proc place_in_fill {master name target_x target_y} {
    lassign [fill_site $master $target_x $target_y] x y run
    set orient [[lindex $run 0] getOrient]
    foreach inst $run {
        utl::info FLW 976 "fill removed: [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lassign [centre $inst] cx cy
    utl::info FLW 977 [format "new cell %s (%s) at %.3f %.3f um" $name [$master getName] \
        [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]]
    return $inst
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The incremental global route starts before the first edit, so that it
# routes the new nets too.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

lassign [centre $first] first_x first_y
set gate   [place_in_fill $gate_master eco_sync_leg_gate $first_x $first_y]
set enable [place_in_fill $enable_master eco_sync_leg_enable $first_x $first_y]
set delay  [place_in_fill $delay_master eco_sync_leg_delay $first_x $first_y]

set enabled_net [odb::dbNet_create $block eco_sync_leg_enabled]
set delayed_net [odb::dbNet_create $block eco_sync_leg_delayed]
set stage_net   [odb::dbNet_create $block eco_sync_leg_stage]
[$enable findITerm A] connect $reset_net
[$enable findITerm B] connect $mode_high
[$enable findITerm Y] connect $enabled_net
[$delay findITerm A] connect $enabled_net
[$delay findITerm Y] connect $delayed_net
[$gate findITerm A1] connect $reset_net
[$gate findITerm A2] connect $mode_low
[$gate findITerm B] connect $delayed_net
$data_pin disconnect
$data_pin connect $stage_net
[$gate findITerm Y] connect $stage_net
global_connect

check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# The changed nets, and kept wires that cross a new cell on M1, V1 or M2,
# since such a wire blocks the cell's pin access.
set touched [dict create]
foreach net [list $reset_net $mode_high $mode_low $enabled_net $delayed_net $stage_net] {
    dict set touched [$net getName] $net
}
set boxes {}
foreach inst [list $gate $enable $delay] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $dbu / 10}] [$box yMin] [expr {[$box xMax] + $dbu / 10}] [$box yMax]]
}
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
        while {!$hit && [$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
    }
}

set report [open $::env(REPORTS_DIR)/eco_sync_nets.txt w]
dict for {name net} $touched {
    puts $report $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $report
utl::info FLW 978 "[dict size $touched] nets to reroute: [dict keys $touched]"

# The builder's non-default rule on the tree's upper nets is dropped, as in
# the earlier ECOs, since the router holds those wires against the rails.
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
