# ============================================================================
# pins_bad.tcl  Strip pins broken against the base outline
# ============================================================================

# The comparison must fail this copy of the base: one query pin a track
# higher, one result pin on M6 and two memory pins swapped along the edge.
read_db $::env(SVW_PINS_BASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc redraw {name layer x0 y0 x1 y1} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    odb::dbBox_destroy [pin_box $name]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

set box [pin_box {q_pos_x[0]}]
redraw {q_pos_x[0]} M4 [$box xMin] [expr {[$box yMin] + 48}] [$box xMax] [expr {[$box yMax] + 48}]

set box [pin_box {r_brick[0]}]
redraw {r_brick[0]} M6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]

set first  [pin_box {m_fill_data[0]}]
set second [pin_box {m_fill_data[1]}]
set first_x  [list [$first xMin] [$first xMax]]
set second_x [list [$second xMin] [$second xMax]]
set y        [list [$first yMin] [$first yMax]]
redraw {m_fill_data[0]} M5 [lindex $second_x 0] [lindex $y 0] [lindex $second_x 1] [lindex $y 1]
redraw {m_fill_data[1]} M5 [lindex $first_x 0] [lindex $y 0] [lindex $first_x 1] [lindex $y 1]

write_db $::env(SVW_PINS_BAD)
