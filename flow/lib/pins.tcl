# ============================================================================
# pins.tcl  Pin bands by edge, lanes ordered south to north
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ORFS sources hooks inside a procedure
global ports lanes die_width die_top

set block [ord::get_db_block]
set die   [$block getDieArea]

# West and east pins come from the base height, so both outlines share them
set base_height  $::env(SVW_BASE_HEIGHT)
set strip_height $::env(SVW_STRIP_HEIGHT)
set die_width    [svw::um [$die dx]]
set die_top      [svw::um [$die yMax]]
set lanes        8

# ----------------------------------------------------------------------------
# Port queries
# ----------------------------------------------------------------------------
# Bus name -> bit names in index order; a scalar port maps to itself
set ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend ports $base [list $index $name]
    } else {
        dict set ports $name [list [list -1 $name]]
    }
}
dict for {base bits} $ports {
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    dict set ports $base $names
}

proc bits {name} {
    global ports
    return [dict get $ports $name]
}

proc is_bus {name} {
    return [expr {[bits $name] ne [list $name]}]
}

# Lane n of every bus in order: bits [n*w +: w]
proc lane_bits {buses lane} {
    global lanes
    set found {}
    foreach bus $buses {
        set all   [bits $bus]
        set width [expr {[llength $all] / $lanes}]
        lappend found {*}[lrange $all [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
    }
    return $found
}

# Buses of a prefix, in the given order and then any others by name
proc ordered_buses {prefix order} {
    global ports
    set buses {}
    foreach bus [concat $order [lsort [dict keys $ports ${prefix}*]]] {
        if {[dict exists $ports $bus] && [is_bus $bus] && $bus ni $buses} {
            lappend buses $bus
        }
    }
    return $buses
}

proc scalars {prefix} {
    global ports
    set found {}
    foreach name [lsort [dict keys $ports ${prefix}*]] {
        if {![is_bus $name]} {
            lappend found $name
        }
    }
    return $found
}

# Every bit of the named ports, in the given order
proc port_bits {names} {
    set found {}
    foreach name $names {
        lappend found {*}[bits $name]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Edge placement
# ----------------------------------------------------------------------------
# Place groups of pins along an edge between low and high, at a fixed pitch
# inside each group and equal gaps between groups, every pin on a track
proc place_band {edge layer groups low high pitch track_offset track_pitch} {
    global die_width die_top
    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    set span [expr {($count - [llength $groups]) * $pitch}]
    # Pins snap up to their tracks, so the band ends a track early
    set high [expr {$high - $track_pitch}]
    if {$span > $high - $low} {
        utl::error FLW 921 "$count pins do not fit the $edge band of [format %.1f [expr {$high - $low}]] um"
    }
    if {[llength $groups] > 1} {
        set gap [expr {($high - $low - $span) / ([llength $groups] - 1)}]
    } else {
        set gap 0.0
        set low [expr {($low + $high - $span) / 2.0}]
    }

    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set size  [list [svw::um $width] [svw::um [expr {4 * $width}]]]
    if {$edge in {west east}} {
        set size [lreverse $size]
    }

    # Locations are pin centres, half a pin deep inside the edge
    set depth [expr {[lindex $size [expr {$edge in {west east} ? 0 : 1}]] / 2.0}]

    set position $low
    foreach group $groups {
        foreach name $group {
            set along [svw::snap_up $position $track_pitch $track_offset]
            switch $edge {
                west  { set location [list $depth $along] }
                east  { set location [list [expr {$die_width - $depth}] $along] }
                north { set location [list $along [expr {$die_top - $depth}]] }
                south { set location [list $along $depth] }
            }
            place_pin -pin_name $name -layer $layer -location $location \
                -pin_size $size -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
        set position [expr {$position - $pitch + $gap}]
    }
}

set core_bottom [svw::um [[$block getCoreArea] yMin]]

# ----------------------------------------------------------------------------
# West: query port, M4
# ----------------------------------------------------------------------------
# The band stays below the level-1 group of the strip outline and below the
# pin height cap of the base outline.
set query_buses [ordered_buses q_ {q_active q_volume q_pos_x q_pos_y q_pos_z q_rdir_x q_rdir_y q_rdir_z}]
set query_top   [expr {min([svw::l1_bottom $strip_height] - $svw::halo - 2.0,
                           $svw::pin_height_cap * $base_height - 2.0)}]

set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend groups [scalars q_]
    }
    lappend groups [lane_bits $query_buses $lane]
}
place_band west M4 $groups [expr {$core_bottom + 2.0}] $query_top 0.096 0.012 0.048

# ----------------------------------------------------------------------------
# East: result port, M4
# ----------------------------------------------------------------------------
set result_buses [ordered_buses r_ {r_active r_resident r_retry r_level r_brick r_skip}]

set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend groups [scalars r_]
    }
    lappend groups [lane_bits $result_buses $lane]
}
place_band east M4 $groups [expr {$core_bottom + 1.0}] $svw::result_band 0.144 0.012 0.048

# ----------------------------------------------------------------------------
# North: memory port, M5
# ----------------------------------------------------------------------------
# Fill returns to the west, over the leaf pairs; requests to the east,
# towards the touch group
set fill    [port_bits {m_fill_valid m_fill_tag m_fill_data m_fill_credit}]
set request [port_bits {m_req_valid m_req_ready m_req_kind m_req_tag m_req_last m_req_addr m_req_data}]

set middle [expr {$die_width / 2.0}]
place_band north M5 [list $fill $request] \
    [expr {$middle - $svw::memory_band / 2.0}] [expr {$middle + $svw::memory_band / 2.0}] 0.48 0.012 0.048

# ----------------------------------------------------------------------------
# South: clock, reset and test, M5
# ----------------------------------------------------------------------------
# Scan pins pair up west to east in chain order, with the clock in the middle
set scan_in  [bits scan_in]
set scan_out [bits scan_out]
set half     [expr {[llength $scan_in] / 2}]

set south {}
for {set chain 0} {$chain < [llength $scan_in]} {incr chain} {
    if {$chain == $half} {
        lappend south scan_en rst_n clk test_mode
    }
    lappend south [lindex $scan_in $chain] [lindex $scan_out $chain]
}
place_band south M5 [list $south] [expr {$middle - 20.0}] [expr {$middle + 20.0}] 1.92 0.012 0.048

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 922 "Ports without a band: [lrange $unplaced 0 9]"
}
