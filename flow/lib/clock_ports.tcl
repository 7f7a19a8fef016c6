# ============================================================================
# clock_ports.tcl  Clock arrival of the registers on port paths
# ============================================================================

# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival at every corner. A split or restrung clock leaf adds a
# buffer stage to its branch, and the gate balance of the tree step works on
# the mean of a gate's flops, so a late minority of port registers was left
# (82 ps at SS on the second full run's routed base, against 44.4). These
# procedures find the port registers and move each one that is too far off
# to a clock net of its own branch near it whose arrival cancels the error.
# Sourced by cts_post.tcl, and by probes on a placed database.

namespace eval svw_ports {

    # Rising clock arrival at a database pin, latest over the corners
    proc arrival {iterm} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        return [get_property [get_pins $name] arrival_max_rise]
    }

    proc is_flop {inst} {
        return [string match SDFH* [[$inst getMaster] getName]]
    }

    proc is_tree_buffer {inst} {
        return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    }

    proc centre {box} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Flops that start or end a path at a data port. The clock and the scan
    # enable, which sign-off's modes hold by case analysis, are left out.
    proc registers {} {
        set inputs {}
        foreach port [all_inputs -no_clocks] {
            if {[get_full_name $port] ne "scan_en"} {
                lappend inputs $port
            }
        }
        set pins [concat \
            [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
            [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]]
        set found [dict create]
        foreach pin $pins {
            set name [get_full_name $pin]
            set slash [string last / $name]
            if {$slash < 0} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells [string range $name 0 [expr {$slash - 1}]]]]
            if {$inst ne "NULL" && [is_flop $inst]} {
                dict set found [$inst getName] $inst
            }
        }
        return [dict values $found]
    }

    # Root of a clock net's branch: the first net upwards that no tree
    # buffer drives (a clock gate's output or the clock input)
    proc branch_root {net} {
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
                return $net
            }
            set up [[$driver getInst] findITerm A]
            if {[$up getNet] eq "NULL"} {
                return $net
            }
            set net [$up getNet]
        }
    }

    # Nets of a branch, through tree buffers, leaving out the SRAMs' own
    # clock buffers
    proc branch_nets {root} {
        set nets  {}
        set level [list $root]
        while {[llength $level]} {
            set next {}
            foreach net $level {
                if {[string match macro_clock_* [$net getName]]} {
                    continue
                }
                lappend nets $net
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
        return $nets
    }

    proc sink_count {net} {
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
            }
        }
        return $count
    }

    proc mean_flop_arrival {block} {
        set sum   0.0
        set flops 0
        foreach inst [$block getInsts] {
            if {[is_flop $inst]} {
                set sum [expr {$sum + [arrival [$inst findITerm CLK]]}]
                incr flops
            }
        }
        return [expr {$sum / $flops}]
    }

    # Worst offset of the port registers from mean, their own mean, and how
    # many lie more than tolerance off
    proc spread {flops mean tolerance} {
        set worst 0.0
        set sum   0.0
        set over  0
        foreach flop $flops {
            set error [expr {[arrival [$flop findITerm CLK]] - $mean}]
            set sum [expr {$sum + $error + $mean}]
            if {abs($error) > abs($worst)} {
                set worst $error
            }
            if {abs($error) > $tolerance} {
                incr over
            }
        }
        return [list $worst [expr {$sum / [llength $flops]}] $over]
    }

    # One pass: each port register more than tolerance off the mean moves to
    # the net of its branch within reach whose driver's arrival, plus 0.2 ps
    # a micron of wire, is nearest to cancelling its error. Nets take at most
    # fanout sinks, and no leaf loses its last one. Returns the moves.
    proc move_pass {block flops mean tolerance reach fanout} {
        set dbu      [$block getDbUnitsPerMicron]
        set reach    [expr {$reach * $dbu}]
        set branches [dict create]
        set sources  [dict create]
        set moves    {}
        foreach flop $flops {
            set pin   [$flop findITerm CLK]
            set net   [$pin getNet]
            set error [expr {[arrival $pin] - $mean}]
            if {$net eq "NULL" || abs($error) <= $tolerance || [sink_count $net] < 2} {
                continue
            }
            set root [branch_root $net]
            set key  [$root getName]
            if {![dict exists $branches $key]} {
                set list {}
                foreach candidate [branch_nets $root] {
                    set driver [$candidate getFirstOutput]
                    if {$driver eq "NULL"} {
                        continue
                    }
                    lassign [centre [[$driver getInst] getBBox]] x y
                    lappend list [list $candidate [arrival $driver] $x $y]
                }
                dict set branches $key $list
            }
            lassign [centre [$flop getBBox]] x y
            set wanted [expr {[arrival $pin] - $error}]
            set best   ""
            set score  ""
            foreach source [dict get $branches $key] {
                lassign $source candidate source_arrival source_x source_y
                set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
                if {$distance > $reach || $candidate eq $net || [sink_count $candidate] >= $fanout} {
                    continue
                }
                set miss [expr {abs($source_arrival + 0.2 * $distance / $dbu - $wanted)}]
                if {$score eq "" || $miss < $score} {
                    set score $miss
                    set best  $candidate
                }
            }
            if {$best eq "" || $score >= abs($error)} {
                continue
            }
            lappend moves [list $flop $net $error]
            $pin disconnect
            $pin connect $best
        }
        return $moves
    }

    # Nets at and below a net, through tree buffers
    proc subtree {net} {
        return [branch_nets $net]
    }

    # Mean arrival of each clock net's port registers, as a dict of net name
    # to {net mean}
    proc leaf_means {flops} {
        set sums [dict create]
        foreach flop $flops {
            set pin [$flop findITerm CLK]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                continue
            }
            dict lappend sums [$net getName] [arrival $pin]
        }
        set means [dict create]
        dict for {name arrivals} $sums {
            set sum 0.0
            foreach arrival $arrivals {
                set sum [expr {$sum + $arrival}]
            }
            dict set means $name [expr {$sum / [llength $arrivals]}]
        }
        return $means
    }

    # Sources of a branch: net, driver's arrival and place, leaving out the
    # nets in skip
    proc sources {root skip} {
        set list {}
        foreach net [branch_nets $root] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [dict exists $skip [$net getName]]} {
                continue
            }
            lassign [centre [[$driver getInst] getBBox]] x y
            lappend list [list $net [arrival $driver] $x $y]
        }
        return $list
    }

    # Delay (ps) that a feed's wire of this length (um) adds up to the
    # output of the cell it drives: the wire, and the slower input edge of
    # that cell. Read off 24 feeds of the strip revision's tree step, from
    # 3 ps at 42 um to 82 ps at 208 um; the wire's resistance and
    # capacitance both grow with its length.
    proc feed_delay {distance} {
        return [expr {0.0019 * $distance * $distance}]
    }

    # The source within SVW_PORT_FEED_REACH of (x, y) whose arrival, plus
    # the feed's wire delay and offset, is nearest to wanted
    proc pick {sources x y wanted offset dbu} {
        set best  ""
        set score ""
        foreach source $sources {
            lassign $source net source_arrival source_x source_y
            set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
            if {$distance > $::env(SVW_PORT_FEED_REACH)} {
                continue
            }
            set miss [expr {abs($source_arrival + [feed_delay $distance] + $offset - $wanted)}]
            if {$score eq "" || $miss < $score} {
                set score $miss
                set best  $source
            }
        }
        return $best
    }

    proc feed_from {feed source} {
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect [lindex $source 0]
        $feed setLocation [lindex $source 2] [lindex $source 3]
    }

    # Each clock net whose port registers are more than tolerance off the
    # mean on average gets a feed buffer in front of its driver, beside the
    # driver of a net of its own branch (not below any fed net) chosen for
    # the arrival that cancels the error. The feed takes the long wire, so
    # the source carries one more pin only. Three passes measure each such
    # net, move its feed by the error measured and keep the best source.
    # Returns the number of feeds.
    variable fed        [dict create]
    variable feed_count 0

    proc feed_leaves {block flops mean tolerance master} {
        variable fed
        variable feed_count
        set dbu   [$block getDbUnitsPerMicron]
        set means [leaf_means $flops]
        set late  {}
        dict for {name leaf_mean} $means {
            set net    [$block findNet $name]
            set driver [$net getFirstOutput]
            if {abs($leaf_mean - $mean) <= $tolerance || $driver eq "NULL"
                    || ![is_tree_buffer [$driver getInst]]} {
                continue
            }
            set up [[[$driver getInst] findITerm A] getNet]
            if {$up eq "NULL" || [$up getFirstOutput] eq "NULL"} {
                continue
            }
            lappend late [list $net [$driver getInst]]
        }
        # No feed takes its source at or below a fed net, or from a feed
        set skip [dict create]
        foreach entry $late {
            dict set fed [[lindex $entry 0] getName] 1
        }
        dict for {name flag} $fed {
            foreach below [subtree [$block findNet $name]] {
                dict set skip [$below getName] 1
            }
        }
        foreach net [$block getNets] {
            if {[string match port_clock_wire_* [$net getName]]} {
                dict set skip [$net getName] 1
            }
        }
        set feeds {}
        foreach entry $late {
            lassign $entry net driver
            set input [$driver findITerm A]
            lassign [centre [$driver getBBox]] x y
            set first [$input getNet]
            if {[string match port_clock_wire_* [$first getName]]} {
                # Fed in an earlier round: its feed is moved again
                set feed [[$first getFirstOutput] getInst]
                lappend feeds [list $net $driver $feed [branch_root $first] $x $y]
                continue
            }
            set root  [branch_root $first]
            set feed  [odb::dbInst_create $block $master "port_clock_feed_$feed_count"]
            set wire  [odb::dbNet_create $block "port_clock_wire_$feed_count"]
            incr feed_count
            $wire setSigType CLOCK
            dict set skip [$wire getName] 1
            lappend ::svw_ports::old_inputs $first
            $input disconnect
            $input connect $wire
            [$feed findITerm Y] connect $wire
            $feed setPlacementStatus PLACED
            # From the old input net's driver, plus the wire to this net's
            # driver, with the error and the feed's own 20 ps taken off
            set error  [expr {[dict get $means [$net getName]] - $mean}]
            set old    [$first getFirstOutput]
            lassign [centre [[$old getInst] getBBox]] old_x old_y
            set wire_delay [feed_delay [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]]
            set wanted [expr {[arrival $old] + $wire_delay - $error - 20.0}]
            set source [pick [sources $root $skip] $x $y $wanted 0.0 $dbu]
            if {$source eq ""} {
                set source [list $first [arrival $old] $old_x $old_y]
            }
            feed_from $feed $source
            lappend feeds [list $net $driver $feed $root $x $y]
        }
        global_connect

        set best [dict create]
        foreach pass {1 2 3} {
            estimate_parasitics -placement
            set means [leaf_means $flops]
            foreach entry $feeds {
                lassign $entry net driver feed root x y
                set error  [expr {[dict get $means [$net getName]] - $mean}]
                set source [[$feed findITerm A] getNet]
                set driver_pin [$source getFirstOutput]
                lassign [centre [[$driver_pin getInst] getBBox]] source_x source_y
                set record [list $source [arrival $driver_pin] $source_x $source_y]
                if {![dict exists $best $feed] || abs($error) < abs([lindex [dict get $best $feed] 1])} {
                    dict set best $feed [list $record $error]
                }
                if {abs($error) <= $tolerance / 2.0} {
                    continue
                }
                # Delay from the source's driver to this net's registers now
                set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
                set offset   [expr {[dict get $means [$net getName]] - [lindex $record 1] - [feed_delay $distance]}]
                set choice   [pick [sources $root $skip] $x $y [expr {$mean}] $offset $dbu]
                if {$choice ne ""} {
                    feed_from $feed $choice
                }
            }
        }
        foreach entry $feeds {
            lassign $entry net driver feed
            feed_from $feed [lindex [dict get $best $feed] 0]
        }
        return [llength $feeds]
    }

    # Clock gates whose port registers are more than tolerance off the mean
    # on average get a feed buffer in front of their clock pin, beside the
    # driver of an ungated tree net chosen for the arrival that cancels the
    # error: the gate balance of the tree step looks only within reach of
    # the gate and on the mean of all its flops. Three passes measure each
    # gate, move its feed by the error measured and keep the best source.
    # Returns the number of gates fed.
    proc feed_gates {block flops mean tolerance master} {
        variable feed_count
        set dbu    [$block getDbUnitsPerMicron]
        set groups [dict create]
        foreach flop $flops {
            set pin [$flop findITerm CLK]
            if {[$pin getNet] eq "NULL"} {
                continue
            }
            set root   [branch_root [$pin getNet]]
            set driver [$root getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            dict lappend groups [[$driver getInst] getName] $pin
        }
        proc group_mean {pins} {
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [arrival $pin]}]
            }
            return [expr {$sum / [llength $pins]}]
        }
        set skip [dict create]
        foreach net [$block getNets] {
            if {[string match port_clock_wire_* [$net getName]]} {
                dict set skip [$net getName] 1
            }
        }
        set fed {}
        dict for {name pins} $groups {
            set gate  [$block findInst $name]
            set error [expr {[group_mean $pins] - $mean}]
            set clock [$gate findITerm CLK]
            set first [$clock getNet]
            if {abs($error) <= $tolerance || $first eq "NULL" || [$first getFirstOutput] eq "NULL"} {
                continue
            }
            set root [branch_root $first]
            lassign [centre [$gate getBBox]] x y
            set feed [odb::dbInst_create $block $master "port_clock_feed_$feed_count"]
            set wire [odb::dbNet_create $block "port_clock_wire_$feed_count"]
            incr feed_count
            $wire setSigType CLOCK
            dict set skip [$wire getName] 1
            set wanted [expr {[arrival $clock] - $error}]
            $clock disconnect
            $clock connect $wire
            [$feed findITerm Y] connect $wire
            $feed setPlacementStatus PLACED
            set source [pick [sources $root $skip] $x $y $wanted 20.0 $dbu]
            if {$source eq ""} {
                set source [list $first [arrival [$first getFirstOutput]] \
                                {*}[centre [[[$first getFirstOutput] getInst] getBBox]]]
            }
            feed_from $feed $source
            lappend fed [list $gate $pins $feed $root $x $y]
        }
        global_connect

        set best [dict create]
        foreach pass {1 2 3} {
            estimate_parasitics -placement
            foreach entry $fed {
                lassign $entry gate pins feed root x y
                set group  [group_mean $pins]
                set error  [expr {$group - $mean}]
                set source [[$feed findITerm A] getNet]
                set driver_pin [$source getFirstOutput]
                lassign [centre [[$driver_pin getInst] getBBox]] source_x source_y
                set record [list $source [arrival $driver_pin] $source_x $source_y]
                if {![dict exists $best $feed] || abs($error) < abs([lindex [dict get $best $feed] 1])} {
                    dict set best $feed [list $record $error]
                }
                if {abs($error) <= $tolerance / 2.0} {
                    continue
                }
                set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
                set offset   [expr {$group - [lindex $record 1] - [feed_delay $distance]}]
                set choice   [pick [sources $root $skip] $x $y $mean $offset $dbu]
                if {$choice ne ""} {
                    feed_from $feed $choice
                }
            }
        }
        foreach entry $fed {
            lassign $entry gate pins feed
            feed_from $feed [lindex [dict get $best $feed] 0]
        }
        return [llength $fed]
    }

    # Drivers of the nets that feeding left without load are removed, and
    # so upwards, with their nets
    variable old_inputs {}

    proc remove_idle_buffers {block} {
        variable old_inputs
        set removed 0
        set nets    $old_inputs
        set old_inputs {}
        while {[llength $nets]} {
            set next {}
            foreach net [lsort -unique $nets] {
                if {[sink_count $net] > 0 || [llength [$net getBTerms]]} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
                    continue
                }
                set up [[[$driver getInst] findITerm A] getNet]
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $net
                incr removed
                if {$up ne "NULL"} {
                    lappend next $up
                }
            }
            set nets $next
        }
        return $removed
    }

    # Moves that left a register no nearer the mean are undone; the kept
    # ones are returned
    proc keep_better {moves mean} {
        set kept {}
        foreach move $moves {
            lassign $move flop first before
            set pin [$flop findITerm CLK]
            if {abs([arrival $pin] - $mean) >= abs($before)} {
                $pin disconnect
                $pin connect $first
            } else {
                lappend kept $move
            }
        }
        return $kept
    }

    proc undo {moves} {
        foreach move $moves {
            lassign $move flop first before
            set pin [$flop findITerm CLK]
            $pin disconnect
            $pin connect $first
        }
    }
}
