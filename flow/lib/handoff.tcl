# ============================================================================
# handoff.tcl  Liberty and LEF views of one corner
# ============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold at the top.
set view_corner $::env(CORNERS)
set views       $::env(SVW_HANDOFF_DIR)
set design      $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------
# The mode's SDC as sign-off reads it, against the built tree. The port
# drivers are left out of the timing view, because write_timing_model would
# add the clock driver's delay to every arc.
unset -nocomplain ::env(SVW_SCAN_EN_FREE)
set ::clock_tree_built 1

rename ::set_driving_cell ::svw_set_driving_cell
proc ::set_driving_cell {args} {}
source $::env(SVW_ROOT)/constraints/func.sdc
rename ::set_driving_cell ""
rename ::svw_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/${design}_$view_corner.lib

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
