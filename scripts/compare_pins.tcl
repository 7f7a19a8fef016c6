# ============================================================================
# compare_pins.tcl  Pins of the strip revision against the base outline
# ============================================================================

set base_odb  $::env(SVW_PINS_BASE)
set strip_odb $::env(SVW_PINS_STRIP)

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------
# name -> {edge layer xMin yMin xMax yMax} in DBU, and the die box
proc pin_table {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set die   [$block getDieArea]
    set pins  [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $shapes] != 1} {
            dict set pins [$bterm getName] [list none {*}[lindex $shapes 0]]
            continue
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$x0 == [$die xMin]} {
            set edge west
        } elseif {$x1 == [$die xMax]} {
            set edge east
        } elseif {$y0 == [$die yMin]} {
            set edge south
        } elseif {$y1 == [$die yMax]} {
            set edge north
        } else {
            set edge none
        }
        dict set pins [$bterm getName] [list $edge $layer $x0 $y0 $x1 $y1]
    }
    return [list $pins [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}

lassign [pin_table $base_odb]  base  base_die
lassign [pin_table $strip_odb] strip strip_die

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set faults {}
set counts [dict create west 0 east 0 south 0 north 0]

if {[lindex $base_die 2] != [lindex $strip_die 2]} {
    lappend faults "die widths differ: [lindex $base_die 2] and [lindex $strip_die 2]"
}

foreach name [lsort [dict keys $strip]] {
    if {![dict exists $base $name]} {
        lappend faults "$name only in the strip revision"
    }
}

foreach name [lsort [dict keys $base]] {
    if {![dict exists $strip $name]} {
        lappend faults "$name missing in the strip revision"
        continue
    }
    lassign [dict get $base $name]  edge  layer  x0  y0  x1  y1
    lassign [dict get $strip $name] sedge slayer sx0 sy0 sx1 sy1
    if {$edge eq "none"} {
        lappend faults "$name is on no edge of the base outline"
        continue
    }
    dict incr counts $edge
    if {$sedge ne $edge || $slayer ne $layer} {
        lappend faults "$name: $edge $layer in the base, $sedge $slayer in the strip revision"
        continue
    }

    # North pins move south with the edge by the difference in height
    if {$edge eq "north"} {
        set shift [expr {[lindex $base_die 3] - [lindex $strip_die 3]}]
        set y0 [expr {$y0 - $shift}]
        set y1 [expr {$y1 - $shift}]
    }
    if {[list $x0 $y0 $x1 $y1] ne [list $sx0 $sy0 $sx1 $sy1]} {
        lappend faults "$name: ($x0 $y0 $x1 $y1) expected, ($sx0 $sy0 $sx1 $sy1) found"
    }
}

# Order along the north edge, west to east
proc north_order {pins} {
    set found {}
    dict for {name entry} $pins {
        if {[lindex $entry 0] eq "north"} {
            lappend found [list [lindex $entry 2] $name]
        }
    }
    set names {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend names [lindex $entry 1]
    }
    return $names
}
if {[north_order $base] ne [north_order $strip]} {
    lappend faults "north pin order differs"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts "Pins compared: [dict get $counts west] west, [dict get $counts east] east,\
[dict get $counts south] south, [dict get $counts north] north"
foreach fault [lrange $faults 0 19] {
    puts "PIN FAIL $fault"
}
if {[llength $faults]} {
    puts "compare_pins: [llength $faults] faults"
    exit 1
}
puts "compare_pins: pass"
exit 0
