# ============================================================================
# eco.tcl  Timing and slew repair of the routed database
# ============================================================================

# Reads the level's routed database and its extraction, repairs slew, setup
# and hold, legalizes only the new and resized cells, and writes the placed
# database of the eco variant. eco_route.tcl then routes the changed nets and
# fills; a round that stops at a pin without access point lists its nets, and
# make runs the route again with their wires removed as well.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(SVW_ECO_SOURCE)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(SVW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
# A threshold-voltage swap keeps the cell's layout, so the state names the
# master without its threshold suffix
proc cell_state {inst} {
    set master [regsub {_75t_(L|R|SL)$} [[$inst getMaster] getName] {_75t}]
    return [list $master [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The incremental global route starts before the first edit, so that it
# routes the port buffers' new nets too: started after them, it left those
# nets without guides, and the detailed route ended with unrouted nets.
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Output ports far from their drivers, or driven by logic
# ----------------------------------------------------------------------------
# A port's register can sit in its unit 100 um or more from the pin, and the
# wire then breaks the slew limit at the pin, which repair_design leaves. A
# string of buffers at most 50 um apart is laid from the driver to the pin,
# and the port keeps its own net. A port whose net also feeds logic gets one
# buffer at its pin: the stitcher ends each chain on a flop beside its
# scan_out pin and connects the pin to that flop's output, which also feeds
# its functional loads, and sign-off of the second full run's base found the
# eight scan_out ports meeting logic with no buffer between.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu         [$block getDbUnitsPerMicron]
set reach       50.0
set core        [$block getCoreArea]
set index       0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [$bterm getBBox]
    set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    set count [expr {int(ceil($distance / $reach))}]
    set shared [expr {[llength [$net getITerms]] > 1}]
    if {$count < 2 && !$shared} {
        continue
    }
    set count [expr {max($count, 1)}]

    # The driver and any other loads move to a net of their own
    set previous [odb::dbNet_create $block "eco_port_net_$index"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $previous
    }
    for {set step 1} {$step <= $count} {incr step} {
        set buffer [odb::dbInst_create $block $port_buffer "eco_port_buffer_${index}_$step"]
        set x [expr {int($driver_x + ($pin_x - $driver_x) * $step / double($count))}]
        set y [expr {int($driver_y + ($pin_y - $driver_y) * $step / double($count))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        if {$step == $count} {
            set previous $net
        } else {
            set previous [odb::dbNet_create $block "eco_port_net_${index}_$step"]
        }
        [$buffer findITerm Y] connect $previous
    }
    utl::info FLW 982 "[$bterm getName]: $count buffers over [format %.0f $distance] um"
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction serves both corners, since the kit has one set of rules.
# Each corner reads it, so that the fast corner is not left on estimates.
# New nets have no parasitics, so the repair below is kept to slew, fanout
# and hold, which depend on the unchanged nets around them.
read_spef -corner slow $source_dir/6_final.spef
read_spef -corner fast $source_dir/6_final.spef

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The ECO mends the last few misses with as few new shapes as it can, since
# every cell that changes its outline or pins costs wires that the router
# must rip up around it. Sign-off of the second full run's routed base found
# only slew misses (five nets, 25 pins at SS): four flop outputs with six to
# nine loads and one macro clock feed wire. A larger driver mends such a net
# without a new cell, so drivers are sized up first and repair_design then
# buffers only what sizing could not mend.

# Load pins over their slew limit, read from the checker's own report
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# The next larger cell of the same function, threshold voltage and family,
# or "" if there is none
proc larger_cell {lib_cell} {
    set name [get_name $lib_cell]
    if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} $name -> family size variant vt]} {
        return ""
    }
    set best ""
    set best_area 0
    set area [get_property $lib_cell area]
    foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set other_name [get_name $other]
        if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} $other_name -> o_family o_size o_variant o_vt]} {
            continue
        }
        if {$o_family ne $family || ![sta::equiv_cells $lib_cell $other]} {
            continue
        }
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $other_name]} {
                set barred 1
            }
        }
        if {$barred} {
            continue
        }
        set other_area [get_property $other area]
        if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
            set best $other
            set best_area $other_area
        }
    }
    return $best
}

for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach pin [slew_violators] {
        set pin_object [get_pins -quiet $pin]
        if {$pin_object eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin_object]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set sized 0
    foreach name [dict keys $drivers] {
        set inst [get_cells $name]
        set larger [larger_cell [get_lib_cells -of_objects $inst]]
        if {$larger ne ""} {
            utl::info FLW 985 "$name: [get_name [get_lib_cells -of_objects $inst]] to [get_name $larger]"
            replace_cell $inst $larger
            incr sized
        }
    }
    if {!$sized} {
        break
    }
}

# What sizing left, buffered
repair_design -slew_margin 0 -cap_margin 0

# Setup misses left by the route, with no margin and no cloning or buffer
# removal, so that few cells change
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_buffer_removal -verbose

# Scan_en stays free, so that the shift paths count. The parasitics are
# extracted here, so the margin covers only the gap to sign-off's extraction
# (2.5 ps in the first full run), not the flow's estimates.
repair_timing -hold -hold_margin $::env(SVW_ECO_HOLD_MARGIN) -verbose

report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that its pins and wires stay where the
# router left them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [lindex [cell_state $inst] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::info FLW 983 "[llength $locked] cells locked for legalization"

detailed_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# Nets of new, resized or moved cells, and nets whose pins changed
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set own_count [dict size $touched]

# A kept wire that crosses a changed cell on M1, V1 or M2 blocks that cell's
# pin access: in the attempt without this rule, 718 spacing markers on M1
# and M2 stayed after the router's second pass. Such wires lose their routes
# too. A stale wire on a pin elsewhere stops the router with DRT-1231 during
# pin access, before any routing: eco_route.tcl then lists that pin's net,
# and make runs the route again with its wires removed as well.
set reach [expr {$dbu / 10}]
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}
set near_reach [expr {20 * $dbu}]
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing   0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    # Only nets with a pin within 20 um of a changed cell are read
    set near {}
    foreach iterm [$net getITerms] {
        set location [[$iterm getInst] getLocation]
        foreach box $boxes {
            if {abs([lindex $location 0] - [lindex $box 0]) < $near_reach &&
                abs([lindex $location 1] - [lindex $box 1]) < $near_reach} {
                lappend near $box
            }
        }
    }
    if {![llength $near]} {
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
            foreach box [lsort -unique $near] {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 &&
                    [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
        incr crossing
    }
}
utl::info FLW 981 "[llength $changed] cells changed"
utl::info FLW 984 "$own_count nets changed and $crossing nets crossing them on M1 to M2, to reroute"

set report [open $::env(REPORTS_DIR)/eco_nets.txt w]
dict for {name net} $touched {
    puts $report $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $report

# The builder gives the tree's upper nets a non-default rule of double
# spacing. In a route over the finished block the router holds the gated
# clock nets' wires to it against the M1 and M2 rails, and does not mend
# them: of the 732 markers left after two passes over the third ECO form's
# database, 717 were such clock nets against VDD, VSS or a neighbour. The
# wires keep their routed spacing; the rule goes.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 986 "$cleared clock nets lose the tree's non-default rule"

global_route -end_incremental

# Every net that joins two pins or more needs guides for the router
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    utl::error FLW 987 "[llength $unguided] nets without wires or guides: [lrange $unguided 0 9]"
}

# ----------------------------------------------------------------------------
# Placed database for the route
# ----------------------------------------------------------------------------
# The route runs in this session. A later round runs eco_route.tcl alone on
# this database, with the nets that stopped the router listed.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

source $::env(SVW_LIB)/eco_route.tcl
