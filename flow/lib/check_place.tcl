# ============================================================================
# check_place.tcl  Constraint, macro and supply checks on a placed database
# ============================================================================

# Reads SVW_CHECK_ODB (default: the global placement result) with the mode's
# SDC from the repository, not the flow's copy.
set odb  [expr {[info exists ::env(SVW_CHECK_ODB)] ? $::env(SVW_CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set mode [expr {[info exists ::env(SVW_CHECK_MODE)] ? $::env(SVW_CHECK_MODE) : "func"}]
set sdc  [expr {[info exists ::env(SVW_CHECK_SDC)] ? $::env(SVW_CHECK_SDC) : "$::env(SVW_ROOT)/constraints/$mode.sdc"}]

set failures 0
set passes   0

proc verdict {name ok {detail ""}} {
    global failures passes
    if {$ok} {
        incr passes
        puts "CHECK PASS $name"
    } else {
        incr failures
        puts "CHECK FAIL $name $detail"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every object query in the SDC must find something. The queries are wrapped
# while the SDC is read as sign-off reads it, with scan_en held by the mode.
unset -nocomplain ::env(SVW_SCAN_EN_FREE)
set no_match {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::svw_query_$command
    proc ::$command {args} [string map [list QUERY $command] {
        set found [uplevel 1 [list ::svw_query_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::no_match "QUERY $args"
        }
        return $found
    }]
}
set read_error [catch {source $sdc} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ""
    rename ::svw_query_$command ::$command
}
verdict "sdc_read $mode" [expr {!$read_error}] $message
verdict "sdc_no_match $mode" [expr {![llength $no_match]}] [join $no_match "; "]

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# ----------------------------------------------------------------------------
# In shift mode OpenSTA passes no edge through a clock gate whose SE is held
# at 1, so the gated registers would read as unclocked there. Only the
# functional mode is held to check_setup.
if {$mode eq "func"} {
    set faults [sta::check_timing_cmd 1 1 1 1 1 1 1]
    set summary {}
    foreach fault $faults {
        lappend summary "[lindex $fault 0] [lrange $fault 1 5]"
    }
    verdict "check_setup $mode" [expr {![llength $faults]}] [join $summary "; "]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid    [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set macros  {}
set illegal {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "$name in [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict "macros_legal" [expr {[llength $macros] == 12 && ![llength $illegal]}] \
    "[llength $macros] macros; [join $illegal {; }]"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply_pins_connected" [expr {![llength $open]}] "[llength $open] open, e.g. [lrange $open 0 4]"

# Cells are not on their rows before detailed placement, so the grid check
# covers the straps, the rails and the fixed macros only
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net -floorplanning} message]
    verdict "power_grid $net" [expr {!$grid_error}] $message
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts "check_place $mode: $passes passed, $failures failed"
exit [expr {$failures > 0}]
