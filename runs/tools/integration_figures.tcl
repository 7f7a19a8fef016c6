# ============================================================================
# integration_figures.tcl  Port timing and clock arrivals for the
#                          integration notes
# ============================================================================
# Reads what one sign-off run of a level left in its folder (the layout it
# exported, the SPEF it extracted at one corner, and the Liberty list of its
# timing run of the mode at that corner), applies the mode's constraints
# with that one corner loaded, as sign-off times it, and writes:
#   port GROUP max|min SLACK_PS START END   worst path of each port group,
#                                           and of the q_ready reset term
#                                           (q_ready_reset) where it exists
#   clock registers early|mid|late MIN MAX MEAN   flop clock arrivals (ps)
#   clock macro NAME MID OFFSET                   an SRAM's clock pin, mid
#                                                 arrival and its offset
#                                                 against the flops' mean
# A mid arrival is halfway between the early and the late one. In the shift
# mode the groups are scan_en and rst_n, and OUT.paths gets report_checks of
# the worst setup and hold path from each.
#
# Run from the project's root, one corner a session:
#   SVW_IF_SIGNOFF=build/signoff/svw SVW_IF_CORNER=SS SVW_IF_OUT=F \
#       openroad -no_splash -no_init -threads 1 -exit runs/tools/integration_figures.tcl
# SVW_IF_MODE (func or shift, default func) picks the mode, SVW_IF_SDC reads
# another copy of its constraints (an older one, say), and SVW_IF_UNTIMED
# names the groups that may have no timed path: they print "none", and every
# other group without one stops the run with an error, as a missing input does.

set dir     $::env(SVW_IF_SIGNOFF)
set corner  $::env(SVW_IF_CORNER)
set mode    [expr {[info exists ::env(SVW_IF_MODE)] ? $::env(SVW_IF_MODE) : "func"}]
set sdc     [expr {[info exists ::env(SVW_IF_SDC)] ? $::env(SVW_IF_SDC) : "constraints/$mode.sdc"}]
set untimed [expr {[info exists ::env(SVW_IF_UNTIMED)] ? $::env(SVW_IF_UNTIMED) : ""}]
if {$mode ni {func shift}} { error "integration_figures: unknown mode $mode" }
set roles  {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} { error "integration_figures: unknown corner $corner" }

# The Liberty list of sign-off's own run of the mode at this corner
set script $dir/timing/$mode/$corner/sta.tcl
set f [open $script]; set text [read $f]; close $f
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs] || [llength $libs] < 4} {
    error "integration_figures: no Liberty list in $script"
}

suppress_message STA 1212
foreach lib $libs { read_liberty [string trim $lib \"] }
read_db $dir/layout/final.odb
set spef $dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   [dict get $roles $corner]
set ::env(SIGNOFF_MODE)   $mode
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

set out [open $::env(SVW_IF_OUT) w]
puts $out "# integration_figures.tcl: $dir, mode $mode, corner $corner, $sdc"

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
proc group_ports {pattern direction} {
    get_ports -quiet -filter "direction == $direction" $pattern
}
set groups(func) {
    q_in      q_*         input  -from
    q_ready   q_ready     output -to
    r_out     r_*         output -to
    m_in      m_*         input  -from
    m_out     m_*         output -to
    scan_in   scan_in*    input  -from
    scan_out  scan_out*   output -to
    rst_n     rst_n       input  -from
}
set groups(shift) {
    scan_en   scan_en     input  -from
    rst_n     rst_n       input  -from
}
set paths $::env(SVW_IF_OUT).paths
if {$mode eq "shift"} { close [open $paths w] }
foreach {group pattern direction side} $groups($mode) {
    set ports [group_ports $pattern $direction]
    if {[llength $ports] == 0} { error "integration_figures: no ports in group $group" }
    foreach delay {max min} {
        set worst ""
        foreach end [sta::find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
        }
        if {$worst eq ""} {
            # The functional mode gives rst_n no hold relation (asynchronous pin)
            if {$mode eq "func" && $group eq "rst_n" && $delay eq "min"} {
                puts $out "port $group min none - -"
            } elseif {$group in $untimed} {
                puts $out "port $group $delay none - -"
            } else {
                error "integration_figures: no $delay path for group $group"
            }
        } else {
            puts $out [format "port %s %s %.1f %s %s" $group $delay [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }

        # A new search frees the path ends above, so the report comes last
        if {$mode eq "shift"} {
            set file [open $paths a]
            puts $file "# $group, $delay, report_checks $side [get_full_name $ports]"
            close $file
            report_checks $side $ports -path_delay $delay -format full_clock_expanded -fields {slew cap} >> $paths
        }
    }
}

# The reset term of release 1.1, where the layout holds its gate
set reset_term [get_pins -quiet eco_ready_reset_gate/B]
if {$mode eq "func" && [llength $reset_term]} {
    foreach delay {max min} {
        set worst [sta::find_timing_paths -through $reset_term -to [get_ports q_ready] -path_delay $delay -group_path_count 1]
        if {$worst eq ""} { error "integration_figures: no $delay path through the reset term to q_ready" }
        puts $out [format "port q_ready_reset %s %.1f %s %s" $delay [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
set flops {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} { lappend macros $pin } else { lappend flops $pin }
}
if {[llength $flops] == 0 || [llength $macros] == 0} { error "integration_figures: no flop or no macro clock pin" }

proc arrival {pin edge} {
    set value [get_property $pin arrival_${edge}_rise]
    if {$value eq "" || ![string is double $value]} { error "integration_figures: no $edge arrival at [get_full_name $pin]" }
    return $value
}
set sum 0.0
foreach kind {early mid late} { set lo($kind) 1e9; set hi($kind) -1e9; set total($kind) 0.0 }
foreach pin $flops {
    set early [arrival $pin min]
    set late  [arrival $pin max]
    foreach {kind value} [list early $early mid [expr {($early + $late) / 2.0}] late $late] {
        set lo($kind) [expr {min($lo($kind), $value)}]
        set hi($kind) [expr {max($hi($kind), $value)}]
        set total($kind) [expr {$total($kind) + $value}]
    }
}
foreach kind {early mid late} {
    set mean($kind) [expr {$total($kind) / [llength $flops]}]
    puts $out [format "clock registers %s %.1f %.1f %.1f %d" $kind $lo($kind) $hi($kind) $mean($kind) [llength $flops]]
}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set mid [expr {([arrival $pin min] + [arrival $pin max]) / 2.0}]
    puts $out [format "clock macro %s %.1f %+.1f" [get_full_name $pin] $mid [expr {$mid - $mean(mid)}]]
}
close $out
