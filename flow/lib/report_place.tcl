# ============================================================================
# report_place.tcl  Timing of the globally placed design
# ============================================================================

# Functional mode as sign-off reads it, with placement parasitics
set odb    [expr {[info exists ::env(SVW_CHECK_ODB)] ? $::env(SVW_CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set report $::env(REPORTS_DIR)/svw_place_timing.rpt

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
unset -nocomplain ::env(SVW_SCAN_EN_FREE)
source $::env(SVW_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]

set cells 0
set flops 0
set area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set summary [format "setup WNS %.1f ps, TNS %.1f ns at slow; hold WNS %.1f ps at fast; %d cells, %d flops, %.0f um2" \
    $setup_wns [expr {$setup_tns / 1000.0}] $hold_wns $cells $flops $area]
puts $summary

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Report: $report"
