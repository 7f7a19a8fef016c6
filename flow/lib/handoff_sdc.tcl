# ============================================================================
# handoff_sdc.tcl  Constraints of one mode, resolved against the layout
# ============================================================================

set mode  $::env(SVW_HANDOFF_MODE)
set views $::env(SVW_HANDOFF_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Port delays count from the register the mean arrival names, so the
# written file needs no helper of its own
unset -nocomplain ::env(SVW_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(SVW_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/$::env(DESIGN_NAME)_$mode.sdc
