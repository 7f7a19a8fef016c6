# ============================================================================
# place.tcl  Global placement setup
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
# A soft blockage over the lowest SVW_CHANNEL_MOUTH um of every channel
# keeps logic out of the channel's mouth, where the bank wiring turns south
# into the lane band. Zero leaves the channels open.
set mouth [expr {[info exists ::env(SVW_CHANNEL_MOUTH)] ? $::env(SVW_CHANNEL_MOUTH) : 0}]

if {$mouth > 0} {
    set block  [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[svw::role_of $inst] ne ""} {
            lappend macros [$inst getBBox]
        }
    }

    # Facing pairs: a macro and its nearest eastern neighbour that overlaps it
    # in y, with rows between their halos
    set channels [dict create]
    set count    0
    foreach west $macros {
        set best ""
        foreach east $macros {
            if {[$east xMin] <= [$west xMax] || [$east yMin] >= [$west yMax] || [$east yMax] <= [$west yMin]} {
                continue
            }
            if {$best eq "" || [$east xMin] < [$best xMin]} {
                set best $east
            }
        }
        if {$best eq "" || [svw::um [expr {[$best xMin] - [$west xMax]}]] <= 2 * $svw::halo} {
            continue
        }
        set key    [list [$west xMax] [$best xMin]]
        set bottom [expr {max([$west yMin], [$best yMin])}]
        if {![dict exists $channels $key] || $bottom < [dict get $channels $key]} {
            dict set channels $key $bottom
        }
    }

    # Stacked pairs share a channel, whose mouth is at the lower pair
    dict for {key bottom} $channels {
        lassign $key left right
        set blockage [odb::dbBlockage_create $block $left $bottom $right [expr {$bottom + [svw::dbu $mouth]}]]
        $blockage setSoft
        incr count
    }
    utl::info FLW 951 "Soft blockages over $count channel mouths, $mouth um deep"
}
