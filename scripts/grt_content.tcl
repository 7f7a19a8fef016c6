# ============================================================================
# grt_content.tcl  What a global route database holds for the router
# ============================================================================
# Reads one global route stage database and writes its DEF (placement,
# pins, supply and signal nets) and its route guides, one line a guide in
# the database's own order, into SVW_GRT_OUT. release_hashes.py hashes the
# two files, so that two builds of this stage compare by what the detailed
# route reads from it, and not by the bytes of the whole database.
set db_path $::env(SVW_GRT_DB)
set out     $::env(SVW_GRT_OUT)

read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} { error "grt_content: $db_path holds no block" }
write_def $out/design.def

set guides 0
set handle [open $out/guides.txt w]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $handle [list [$net getName] [[$guide getLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        incr guides
    }
}
close $handle
if {$guides == 0} { error "grt_content: $db_path holds no route guide" }
puts "grt_content: $guides guides"
