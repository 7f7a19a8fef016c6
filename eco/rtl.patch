--- a/rtl/svw_query.sv
+++ b/rtl/svw_query.sv
@@ -619,6 +619,7 @@
   // The ready decode is a module of its own that synthesis keeps, because
   // sharing its logic with the arbiter put q_ready 77 ps over its budget.
   svw_ready u_ready (
+    .rst           (rst),
     .age0_over     (age0_over),
     .age0_excess   (age0_excess),
     .age1_pending  (age1_pending),
--- a/rtl/svw_ready.sv
+++ b/rtl/svw_ready.sv
@@ -5,6 +5,7 @@
 module svw_ready
   import svw_pkg::*;
 (
+  input  logic             rst,
   input  logic             age0_over,
   input  logic [LANES-1:0] age0_excess,
   input  logic [LANES-1:0] age1_pending,
@@ -31,9 +32,10 @@
     assign age1_over = age1_at_least[PENDING_LIMIT];
   end
 
-  // No reset term: the sweep flag is set by reset from the next edge, so q_ready
-  // stays clear of the test-mode reset bypass.
+  // The reset term covers the first reset edges, before the sweep flag is set.
+  // In test mode rst follows rst_n through the synchroniser bypass, so q_ready
+  // then has a combinational path from rst_n.
   assign over_limit = age0_over | age1_over | (|(age1_at_least & age0_excess));
-  assign q_ready    = ~fill_stall & ~touch_busy & ~drain_start & ~drain_waiting & ~over_limit;
+  assign q_ready    = ~rst & ~fill_stall & ~touch_busy & ~drain_start & ~drain_waiting & ~over_limit;
 
 endmodule
