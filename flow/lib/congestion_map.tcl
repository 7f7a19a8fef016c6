# ============================================================================
# congestion_map.tcl  Global-route congestion map of the placed design
# ============================================================================

# Each pixel is one routing cell: demand over capacity on M2 to M7, white at
# full use or over. Macros have no capacity and show white.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set_routing_layers -signal M2-M7
global_route -allow_congestion

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set tech  [[ord::get_db] getTech]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set nx    [llength $xs]
set ny    [llength $ys]

set fh [open $::env(WORK_HOME)/congestion.pgm w]
puts $fh "P2\n$nx $ny\n255"
for {set j [expr {$ny - 1}]} {$j >= 0} {incr j -1} {
  set row {}
  for {set i 0} {$i < $nx} {incr i} {
    set capacity 0
    set usage    0
    foreach name {M2 M3 M4 M5 M6 M7} {
      set layer    [$tech findLayer $name]
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set usage    [expr {$usage + [$grid getUsage $layer $i $j]}]
    }
    lappend row [expr {$capacity > 0 ? int(255.0 * min(1.0, double($usage) / $capacity)) : 255}]
  }
  puts $fh [join $row " "]
}
close $fh
puts "Congestion map: $::env(WORK_HOME)/congestion.pgm"
