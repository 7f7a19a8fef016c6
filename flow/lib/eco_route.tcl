# ============================================================================
# eco_route.tcl  Detailed route and fill of the eco variant
# ============================================================================

# Sourced at the end of eco.tcl, or run alone on its placed database for a
# later round
if {[[ord::get_db] getChip] eq "NULL"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    read_db $::env(RESULTS_DIR)/5_1_grt.odb
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets from earlier rounds
# ----------------------------------------------------------------------------
set net_list $::env(RESULTS_DIR)/eco_route_nets.txt
set retry    $::env(RESULTS_DIR)/eco_route.retry
file delete $retry

set destroyed 0
if {[info exists ::env(SVW_ECO_ROUTE_ALL)] && $::env(SVW_ECO_ROUTE_ALL)} {
    # Last round: every signal wire goes, and the guides stay
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
} elseif {[file exists $net_list]} {
    set file [open $net_list]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    close $file
}
utl::info FLW 991 "$destroyed more nets lose their wires before the route"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router's output is also kept in a string, from which the pins of a
# DRT-1231 stop are read.
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
} message]
set output [utl::teeStringEnd]

if {$failed} {
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    if {![llength $nets]} {
        error $message
    }
    set file [open $net_list a]
    puts $file [join [lsort -unique $nets] \n]
    close $file
    close [open $retry w]
    utl::error FLW 992 "Pins without access point on nets [lsort -unique $nets], listed for the next round"
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    utl::error FLW 993 "$violations router violations after the route"
}
if {![design_is_routed]} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    utl::error FLW 994 "Unrouted nets after the route"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
