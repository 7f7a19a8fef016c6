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

utl::info FLW 964 "Ungated tree of [$root_net getName]: [dict size $tree] nets"

# ----------------------------------------------------------------------------
# Long clock leaves
# ----------------------------------------------------------------------------
# Below a clock gate the builder stops at branches of up to 15 flops however
# far apart they are, and such a leaf of 13 flops over 24 x 49 um gave 80 ps
# of clock slew at TT. Each leaf whose flops span more than SVW_LEAF_SPAN
# (half perimeter) is split at its median into two, each on a buffer of its
# own at its centre.
set leaf_master [[ord::get_db] findMaster $::env(SVW_LEAF_BUFFER)]
set span_limit  [expr {$::env(SVW_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set leaves      {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 4} {
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $span_limit} {
        lappend leaves [list $net [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]]
    }
}

set index 0
foreach leaf $leaves {
    lassign $leaf net sinks
    set half [expr {[llength $sinks] / 2}]
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_buffer_$index"]
        set branch [odb::dbNet_create $block "clock_leaf_$index"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $branch
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
}
utl::info FLW 969 "[llength $leaves] clock leaves over $::env(SVW_LEAF_SPAN) um split, $index buffers"

# ----------------------------------------------------------------------------
# Far clock leaves
# ----------------------------------------------------------------------------
# The builder can leave a leaf buffer far from its flops, beside the dummy
# load that balances it: five flops 88 um from their buffer gave 91 ps of
# clock slew at SS. The flops of such a leaf move to a string of buffers laid
# from the driver to their centre, each wire at most SVW_LEAF_REACH long.
set reach_limit [expr {$::env(SVW_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
set far_leaves  {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
    }
    set sinks {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
            lappend sinks $iterm
            incr x $sink_x
            incr y $sink_y
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach_limit} {
        lappend far_leaves [list $net $sinks $driver_x $driver_y $x $y $distance]
    }
}

set far_buffers 0
foreach leaf $far_leaves {
    lassign $leaf net sinks driver_x driver_y x y distance
    set count    [expr {int(ceil(double($distance) / $reach_limit))}]
    set previous $net
    for {set step 1} {$step <= $count} {incr step} {
        set buffer [odb::dbInst_create $block $leaf_master "clock_far_buffer_$far_buffers"]
        set branch [odb::dbNet_create $block "clock_far_$far_buffers"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$driver_x + ($x - $driver_x) * $step / $count}] \
                            [expr {$driver_y + ($y - $driver_y) * $step / $count}]
        $buffer setPlacementStatus PLACED
        set previous $branch
        incr far_buffers
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $previous
    }
}
utl::info FLW 970 "[llength $far_leaves] clock leaves over $::env(SVW_LEAF_REACH) um from their driver, $far_buffers buffers"
global_connect

# ----------------------------------------------------------------------------
# Clock arrivals of the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists
# only now
set ::clock_tree_built 1
source $::env(SVW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

set sum   0.0
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set sum [expr {$sum + [rise_arrival [$inst findITerm CLK]]}]
    incr flops
}
set flop_mean [expr {$sum / $flops}]
set lead      $::env(SVW_MACRO_CLOCK_LEAD)
set target    [expr {$flop_mean - $lead}]
utl::info FLW 966 "Mean clock arrival of $flops flops [format %.1f $flop_mean] ps, macro target [format %.1f $target] ps"

# Drivers of the ungated tree, with their arrival and place. Every move
# below shifts the arrivals around it, so they are read again each pass.
set dbu [$block getDbUnitsPerMicron]

proc tree_sources {block tree} {
    set sources {}
    dict for {name flag} $tree {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [centre [[$driver getInst] getBBox]] x y
        lappend sources [list $name [rise_arrival $driver] $x $y]
    }
    return $sources
}

proc near_sources {sources x y reach} {
    set near {}
    foreach source $sources {
        if {abs([lindex $source 2] - $x) + abs([lindex $source 3] - $y) <= $reach} {
            lappend near $source
        }
    }
    return $near
}

proc source_of {sources name} {
    foreach source $sources {
        if {[lindex $source 0] eq $name} {
            return $source
        }
    }
    return ""
}

proc pick_source {sources x y wanted dbu {preference 0.05}} {
    set best  ""
    set score ""
    foreach source $sources {
        lassign $source name arrival source_x source_y
        set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
        set error    [expr {abs($arrival + 0.2 * $distance - $wanted) + $preference * $distance}]
        if {$score eq "" || $error < $score} {
            set score $error
            set best  $source
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clock gate balance
# ----------------------------------------------------------------------------
# The tree builder hangs the clock gates on a tree of their own and balances
# it against the ungated registers only roughly: the flops of one gate came
# out up to 45 ps from the mean. Each gate whose flops are more than
# SVW_GATE_TOLERANCE off is moved to the ungated net that cancels the error.
proc tree_flops {net} {
    set flops {}
    if {$net eq "NULL"} {
        return $flops
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend flops {*}[tree_flops [[$inst findITerm Y] getNet]]
        }
    }
    return $flops
}

set tolerance $::env(SVW_GATE_TOLERANCE)
set gates     {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![dict exists $tree [$clock getName]]} {
        continue
    }
    lappend gates [list $inst [tree_flops [[$inst findITerm GCLK] getNet]]]
}

proc group_error {flops mean} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [rise_arrival $flop]}]
    }
    return [expr {$sum / [llength $flops] - $mean}]
}

# Only nets within SVW_GATE_REACH of the gate are taken, since a long wire
# to a gate's clock pin costs more than it corrects. A gate whose group came
# out worse goes back to its net before the pass.
set reach [expr {$::env(SVW_GATE_REACH) * $dbu}]
foreach pass {1 2} {
    estimate_parasitics -placement
    set sources [tree_sources $block $tree]
    set moves   {}
    set worst   0.0
    foreach entry $gates {
        lassign $entry gate flops
        if {![llength $flops]} {
            continue
        }
        set error [group_error $flops $flop_mean]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= $tolerance} {
            continue
        }
        set pin [$gate findITerm CLK]
        lassign [centre [$gate getBBox]] x y
        set source [pick_source [near_sources $sources $x $y $reach] $x $y [expr {[rise_arrival $pin] - $error}] $dbu]
        if {$source eq "" || [lindex $source 0] eq [[$pin getNet] getName]} {
            continue
        }
        lappend moves [list $gate $flops [$pin getNet] $error]
        $pin disconnect
        $pin connect [$block findNet [lindex $source 0]]
    }

    estimate_parasitics -placement
    set kept 0
    foreach move $moves {
        lassign $move gate flops first before
        if {abs([group_error $flops $flop_mean]) >= abs($before)} {
            set pin [$gate findITerm CLK]
            $pin disconnect
            $pin connect $first
        } else {
            incr kept
        }
    }
    utl::info FLW 967 "Clock gates, pass $pass: worst group [format %.1f $worst] ps from the mean, $kept of [llength $moves] moves kept"
}

estimate_parasitics -placement
set worst 0.0
foreach entry $gates {
    lassign $entry gate flops
    if {[llength $flops]} {
        set worst [expr {max($worst, abs([group_error $flops $flop_mean]))}]
    }
}
utl::info FLW 968 "Clock gates: worst group now [format %.1f $worst] ps from the mean"

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------
# Each SRAM gets its own buffer beside its clock pins, fed from the ungated
# tree at the arrival that puts the macro SVW_MACRO_CLOCK_LEAD ahead of the
# flops. Its 50 ps hold is then met by skew rather than by delay cells, and
# the read stage gains the same time.
# Branches near the macro row arrive 40 to 60 ps after the flops' mean, so
# a macro is fed from an earlier branch anywhere on the tree. A feed buffer
# beside that branch's driver takes the long wire, so the branch itself
# carries one more input pin only.
set buffer_master [[ord::get_db] findMaster $::env(SVW_MACRO_CLOCK_BUFFER)]
set chain_delay   65.0
set sources       [tree_sources $block $tree]
set macros        {}
set index         0

proc feed_from {block feed source} {
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect [$block findNet [lindex $source 0]]
    $feed setLocation [lindex $source 2] [lindex $source 3]
}

foreach name [lsort -unique [lmap entry $svw_macro_clocks {lindex $entry 0}]] {
    set macro [$block findInst $name]
    set pins  {}
    foreach entry $svw_macro_clocks {
        if {[lindex $entry 0] eq $name} {
            lappend pins [$macro findITerm [lindex $entry 1]]
        }
    }
    lassign [centre [[lindex $pins 0] getBBox]] x y

    set feed   [odb::dbInst_create $block $buffer_master "macro_clock_feed_$index"]
    set wire   [odb::dbNet_create $block "macro_clock_wire_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "macro_clock_$index"]
    $wire setSigType CLOCK
    $net  setSigType CLOCK
    [$feed findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $feed setPlacementStatus PLACED
    feed_from $block $feed [pick_source $sources $x $y [expr {$target - $chain_delay}] $dbu 0.0]
    lappend macros [list $name $feed $pin $x $y]
    incr index
}
global_connect

# Each pass measures every macro, keeps the best branch seen, and moves a
# macro still more than 8 ps off by the error measured. The best branch of
# each is kept at the end.
set best [dict create]
foreach pass {1 2 3} {
    estimate_parasitics -placement
    set sources [tree_sources $block $tree]
    foreach entry $macros {
        lassign $entry name feed pin x y
        set net     [[$feed findITerm A] getNet]
        set arrival [rise_arrival $pin]
        set error   [expr {$arrival - $target}]
        if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 1])} {
            dict set best $name [list [source_of $sources [$net getName]] $error]
        }
        if {abs($error) < 8.0} {
            continue
        }
        set wanted [expr {[rise_arrival [$net getFirstOutput]] - $error}]
        feed_from $block $feed [pick_source $sources $x $y $wanted $dbu 0.0]
    }
}

foreach entry $macros {
    lassign $entry name feed pin x y
    feed_from $block $feed [lindex [dict get $best $name] 0]
}
estimate_parasitics -placement
foreach entry $macros {
    lassign $entry name feed pin x y
    set arrival [rise_arrival $pin]
    utl::info FLW 965 "$name clocked at [format %.1f $arrival] ps ([format %+.1f [expr {$arrival - $flop_mean}]] ps from the flops), fed from [[[$feed findITerm A] getNet] getName]"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 5% of the period of
# their mean arrival. Clock gates, then clock nets, whose port registers are
# more than SVW_PORT_TOLERANCE off on average get a feed buffer from a net of
# their own branch that cancels the error; then single port registers move
# to a clock net of their branch within SVW_PORT_REACH (clock_ports.tcl).
source $::env(SVW_LIB)/clock_ports.tcl

set port_flops [svw_ports::registers]
set tolerance  $::env(SVW_PORT_TOLERANCE)
estimate_parasitics -placement
set flop_mean [svw_ports::mean_flop_arrival $block]
lassign [svw_ports::spread $port_flops $flop_mean $tolerance] worst port_mean over
utl::info FLW 971 "[llength $port_flops] port registers, mean [format %.1f $port_mean] ps\
 ([format %+.1f [expr {$port_mean - $flop_mean}]] ps from the flops), worst [format %+.1f [expr {$worst + $flop_mean - $port_mean}]] ps from it"
# Two rounds: clock nets whose port registers are off on average get a feed
# buffer from an earlier or later net of their branch, then single
# registers move; a pass of moves that leaves the worst register further
# off is undone as a whole.
set gates_fed [svw_ports::feed_gates $block $port_flops $port_mean $tolerance \
                   [[ord::get_db] findMaster $::env(SVW_PORT_FEED_BUFFER)]]
estimate_parasitics -placement
lassign [svw_ports::spread $port_flops $port_mean $tolerance] worst port_mean over
utl::info FLW 975 "Port registers: $gates_fed clock gates fed anew,\
 worst [format %+.1f $worst] ps from the mean, $over over $tolerance ps"
foreach round {1} {
    set feeds [svw_ports::feed_leaves $block $port_flops $port_mean $tolerance \
                   [[ord::get_db] findMaster $::env(SVW_PORT_FEED_BUFFER)]]
    set idle  [svw_ports::remove_idle_buffers $block]
    estimate_parasitics -placement
    lassign [svw_ports::spread $port_flops $port_mean $tolerance] worst port_mean over
    utl::info FLW 974 "Port registers, round $round: $feeds clock nets fed, $idle idle buffers removed,\
 worst [format %+.1f $worst] ps from the mean, $over over $tolerance ps"
    foreach pass {1 2} {
        set moves [svw_ports::move_pass $block $port_flops $port_mean $tolerance \
                       $::env(SVW_PORT_REACH) $::env(SVW_PORT_FANOUT)]
        estimate_parasitics -placement
        set kept [svw_ports::keep_better $moves $port_mean]
        estimate_parasitics -placement
        lassign [svw_ports::spread $port_flops $port_mean $tolerance] after after_mean after_over
        if {abs($after) > abs($worst)} {
            svw_ports::undo $kept
            estimate_parasitics -placement
            utl::info FLW 972 "Port registers, round $round, pass $pass: [llength $kept] moves undone,\
 worst would be [format %+.1f $after] ps"
            break
        }
        lassign [list $after $after_mean $after_over] worst port_mean over
        utl::info FLW 972 "Port registers, round $round, pass $pass: [llength $kept] of [llength $moves] moves kept,\
 worst [format %+.1f $worst] ps from the mean, $over over $tolerance ps"
    }
}
set flop_mean [svw_ports::mean_flop_arrival $block]
lassign [svw_ports::spread $port_flops $port_mean $tolerance] worst port_mean over
utl::info FLW 973 "Port registers: mean [format %.1f $port_mean] ps, flops [format %.1f $flop_mean] ps,\
 worst [format %+.1f $worst] ps from the port mean, $over over $tolerance ps"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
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
