# ============================================================================
# cts_post.tcl  Own SRAM clock buffers, then timing repair
# ============================================================================

# ORFS sources hooks inside a procedure
global svw_macro_clocks

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree helpers
# ----------------------------------------------------------------------------
proc is_tree_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Ungated tree
# ----------------------------------------------------------------------------
# Nets reached from the macros' former clock net through buffers only
set roots {}
foreach entry $svw_macro_clocks {
    set root [lindex $entry 2]
    if {$root ni $roots} {
        lappend roots $root
    }
}
if {[llength $roots] != 1} {
    utl::error FLW 962 "Macro clock pins came from [llength $roots] nets: $roots"
}
set root_net [$block findNet [lindex $roots 0]]

set tree  [dict create]
set level [list $root_net]
while {[llength $level]} {
    set next {}
    foreach net $level {
        dict set tree [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            }
        }
    }
    set level $next
}

# Clock gates fed from the ungated tree. The tree builder clocks them ahead
# of every flop, by the gate and the gated branch below it.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $tree [$net getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    utl::error FLW 963 "No clock gate on the ungated tree of [$root_net getName]"
}
utl::info FLW 964 "Ungated tree of [$root_net getName]: [dict size $tree] nets, [llength $gates] clock gates"

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------
# Each SRAM gets its own buffer beside its clock pins, fed from the net of
# the nearest clock gate. The SRAM is then clocked ahead of the gated flops
# that drive its inputs, and meets most of its 50 ps hold by skew rather
# than by delay cells.
set buffer_master [[ord::get_db] findMaster $::env(SVW_MACRO_CLOCK_BUFFER)]
set index 0
foreach name [lsort -unique [lmap entry $svw_macro_clocks {lindex $entry 0}]] {
    set macro  [$block findInst $name]
    set pins   {}
    foreach entry $svw_macro_clocks {
        if {[lindex $entry 0] eq $name} {
            lappend pins [$macro findITerm [lindex $entry 1]]
        }
    }
    lassign [centre [[lindex $pins 0] getBBox]] x y

    set nearest ""
    set best    ""
    foreach gate $gates {
        lassign [centre [$gate getBBox]] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best    $distance
            set nearest $gate
        }
    }
    set tap [[$nearest findITerm CLK] getNet]

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 965 "$name on [$buffer getName] from [$tap getName], gate [$nearest getName] [format %.1f [expr {$best / 1000.0}]] um away"
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists
# only now
set ::clock_tree_built 1
source $::env(SVW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
