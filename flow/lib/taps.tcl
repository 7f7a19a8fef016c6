# ============================================================================
# taps.tcl  Endcaps and well taps
# ============================================================================

# Endcaps are well taps too, so the 6 um channel rows, too short for a tap
# of their own, still have one within 30 um
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
