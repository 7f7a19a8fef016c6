# ============================================================================
# floorplan_bad.tcl  Placed database broken against the floorplan targets
# ============================================================================

# The check must fail this copy: one leaf bank turned to R180, one query pin
# above the pin height cap and one scan chain cut short.
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

set pin [$block findBTerm {q_pos_x[0]}]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set top [expr {[[$block getDieArea] yMax] - 5000}]
odb::dbBox_create [lindex [$pin getBPins] 0] [[ord::get_db_tech] findLayer M4] 0 $top 84 [expr {$top + $height}]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(RESULTS_DIR)/floorplan_bad.odb
