# ============================================================================
# cts_pre.tcl  SRAM clock pins off the tree builder's sinks
# ============================================================================

# ORFS sources hooks inside a procedure
global svw_macro_clocks

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The tree is routed on M5 and above, not at the platform's average of
# 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts the macros on a tree of their own, clocked well
# before the flops. Take them off the clock net here, and give each its own
# buffer on the built tree afterwards (cts_post.tcl).
set svw_macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin ni {clk rclk wclk} || $net eq "NULL"} {
            continue
        }
        lappend svw_macro_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 961 "[llength $svw_macro_clocks] macro clock pins taken off the tree"
