# ============================================================================
# config.mk  Base outline of svw
# ============================================================================

# ----------------------------------------------------------------------------
# Outline (um)
# ----------------------------------------------------------------------------
# West, east and south pins are placed from the base height in both outlines,
# and the query pins must also clear the macro row of the strip outline.
export SVW_DIE_WIDTH    = 205.2
export SVW_BASE_HEIGHT  = 194.4
export SVW_STRIP_HEIGHT = 173.34
export SVW_DIE_HEIGHT   = $(SVW_BASE_HEIGHT)

# Cells, taps and macros over the core after global placement (%)
export SVW_UTILIZATION  = 49

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
