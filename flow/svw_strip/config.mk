# ============================================================================
# config.mk  Strip revision of svw
# ============================================================================

# Same width and pin bands as the base outline, with the north edge lowered
include $(dir $(lastword $(MAKEFILE_LIST)))../svw/config.mk

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
export SVW_DIE_HEIGHT  = $(SVW_STRIP_HEIGHT)
export SVW_UTILIZATION = 55

# ----------------------------------------------------------------------------
# Frozen netlist
# ----------------------------------------------------------------------------
# The base outline's scan-inserted netlist, neither synthesized nor stitched
# again. Its flops are SDFH already, so the scan swap is left out too.
export SYNTH_NETLIST_FILES   = $(SVW_ROOT)/build/svw/results/asap7/svw/base/3_scan.v
export POST_FLOORPLAN_TCL    =
export POST_GLOBAL_PLACE_TCL = $(SVW_LIB)/supply_connect.tcl
