# ============================================================================
# macros.tcl  Macro row along the north edge
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ORFS sources hooks inside a procedure
global site_width core_left track_y

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Sites for x, M4 tracks for y, so that the macro pins land on track
set site_width [svw::um [[lindex [$block getRows] 0] getSpacing]]
set core_left  [svw::um [$core xMin]]
set track_y    0.048

# ----------------------------------------------------------------------------
# Row position
# ----------------------------------------------------------------------------
# The row starts at the west core edge, so the only row segment beside it is
# the east one, wide enough for a strap pair of the grid and its own taps.
set die_top    [svw::um [$die yMax]]
set row_width  [svw::row_width]
set row_left   $core_left
set row_top    [expr {$die_top - $svw::top_gap}]

if {$row_width > [svw::um [$core dx]] - $svw::halo} {
    utl::error FLW 911 "Macro row of [format %.2f $row_width] um does not fit the core"
}

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------
# Put a macro with its top-left corner at or after (x, top)
proc place_bank {inst x top orient} {
    global site_width core_left track_y
    set width  [svw::um [[$inst getMaster] getWidth]]
    set height [svw::um [[$inst getMaster] getHeight]]
    set left   [svw::snap_up $x $site_width $core_left]
    set bottom [svw::snap_down [expr {$top - $height}] $track_y]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [expr {$left + $width}]
}

# West edge of the east column, so that the rows between the two halos,
# which start and end on sites, are at least the channel less its halos
proc across_channel {west_edge channel} {
    global site_width core_left
    set rows_left  [svw::snap_up [expr {$west_edge + $svw::halo}] $site_width $core_left]
    set rows_right [svw::snap_up [expr {$rows_left + $channel - 2 * $svw::halo}] $site_width $core_left]
    return [expr {$rows_right + $svw::halo}]
}

# Two columns of two banks; the west column is mirrored so that both
# columns face the channel with their pins
proc place_quad {macros x top channel} {
    lassign $macros bank0 bank1 bank2 bank3
    set height [svw::um [[$bank0 getMaster] getHeight]]
    set lower  [expr {$top - $height - $svw::stack_gap}]
    place_bank $bank0 $x $top MY
    set west_edge [place_bank $bank1 $x $lower MY]
    set east_x    [across_channel $west_edge $channel]
    place_bank $bank2 $east_x $top R0
    return [place_bank $bank3 $east_x $lower R0]
}

# Two banks side by side facing the channel
proc place_pair {bank_west bank_east x top channel} {
    set west_edge [place_bank $bank_west $x $top MY]
    return [place_bank $bank_east [across_channel $west_edge $channel] $top R0]
}

# ----------------------------------------------------------------------------
# Groups, west to east
# ----------------------------------------------------------------------------
set leaf_banks [svw::banks leaf]

set x [place_quad [svw::banks l1] $row_left $row_top $svw::l1_channel]

set x [expr {$x + $svw::group_gap}]
set x [place_pair [lindex $leaf_banks 0] [lindex $leaf_banks 1] $x $row_top $svw::leaf_channel]

set x [expr {$x + $svw::group_gap}]
set x [place_pair [lindex $leaf_banks 2] [lindex $leaf_banks 3] $x $row_top $svw::leaf_channel]

set x [expr {$x + $svw::group_gap}]
set x [place_quad [svw::banks touch] $x $row_top $svw::touch_channel]

utl::info FLW 912 "Macro row [format {%.2f to %.2f} $row_left $x] um, top at [format %.2f $row_top] um"
