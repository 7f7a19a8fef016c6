# ============================================================================
# outline_figures.tcl  Outline, macro row and pin bands of a database
# ============================================================================
# Run in OpenROAD, one database a session:
#   SVW_OF_ODB=F.odb SVW_OF_OUT=F openroad -no_splash -no_init -threads 1 -exit runs/tools/outline_figures.tcl
# Coordinates are in um from the die's south-west corner. A database with no
# macro or no pin of a group stops it with an error.

read_db $::env(SVW_OF_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }
set out [open $::env(SVW_OF_OUT) w]
puts $out "# outline_figures.tcl: $::env(SVW_OF_ODB)"

# Outline
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [um [$die dx]] x [um [$die dy]]"
puts $out "core [um [$core dx]] x [um [$core dy]] at [um [$core xMin]] [um [$core yMin]]"

# Macro row
set xs {}; set ys {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]"
}
if {![llength $xs]} { error "outline_figures: no macro" }
puts $out "macro_row x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]] y [um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]]"

# Cells
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { set kind macro
    } elseif {[string match TAPCELL* $name]} { set kind tap
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} { set kind fill
    } else { set kind cell }
    dict incr counts $kind
}
puts $out "instances [dict get $counts cell] cells, [dict get $counts tap] taps, [expr {[dict exists $counts fill] ? [dict get $counts fill] : 0}] fill and decap, [dict get $counts macro] macros"

# Pin bands
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { error "outline_figures: [$bterm getName] has no pin" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set name [$bterm getName]
    set position [expr {$edge in {west east} ? $y : $x}]
    dict lappend bands $edge $position
    dict set layers $edge $layer 1
    if {$name in {clk q_valid q_ready r_valid m_fill_valid m_req_valid rst_n scan_en test_mode}} {
        puts $out "pin $name $edge [um $position] $layer"
    }
}
foreach edge {west east north south} {
    if {![dict exists $bands $edge]} { error "outline_figures: no pin on the $edge edge" }
    set positions [dict get $bands $edge]
    puts $out "band $edge [llength $positions] pins [join [dict keys [dict get $layers $edge]] ,] [um [tcl::mathfunc::min {*}$positions]] to [um [tcl::mathfunc::max {*}$positions]]"
}
close $out
