# ============================================================================
# supply_connect.tcl  Supply pins of cells added by placement
# ============================================================================

# Port and repair buffers from placement are not on the supply nets yet
global_connect
