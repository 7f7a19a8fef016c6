# ============================================================================
# layout_image.tcl  Layout picture of one stage's database
# ============================================================================

set stage [expr {[info exists ::env(SVW_STAGE)] ? $::env(SVW_STAGE) : "3_3_place_gp"}]

read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(OBJECTS_DIR)/$stage.def

set ::env(SVW_IMAGE_DEF) $::env(OBJECTS_DIR)/$stage.def
set ::env(SVW_IMAGE_PNG) $::env(WORK_HOME)/$stage.png
exec klayout -zz -r [file join [file dirname [info script]] layout_image.py] >@ stdout 2>@ stderr
puts "Image: $::env(SVW_IMAGE_PNG)"
