# ============================================================================
# grt_bad.tcl  A global route database with one route guide moved
# ============================================================================
# Reads SVW_GRT_DB, moves the first guide of the first net that has one by
# one guide height, and writes the result to SVW_GRT_BAD. The release hash
# check must find that database different from the record.
read_db $::env(SVW_GRT_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} { continue }
    set guide  [lindex $guides 0]
    set box    [$guide getBox]
    set layer  [$guide getLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    set congested [$guide isCongested]
    set via_layer [$guide getViaLayer]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect [$box xMin] [expr {[$box yMin] + $height}] \
        [$box xMax] [expr {[$box yMax] + $height}]] $congested
    puts "grt_bad: moved a guide of [$net getName] on [$layer getName] by $height"
    break
}
file mkdir [file dirname $::env(SVW_GRT_BAD)]
write_db $::env(SVW_GRT_BAD)
