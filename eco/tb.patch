--- a/tb/svw_tb.sv
+++ b/tb/svw_tb.sv
@@ -139,6 +139,7 @@
   // ==========================================================================
   int           edge_count;
   logic [511:0] drive_state;
+  logic         drive_reset;
   bit           x_check_on;
   int           low_edges;
   int           rise_edge;
@@ -157,6 +158,10 @@
   int           measured_lanes;
   int           watch_node;
   int           watch_fill_edge;
+  int           ready_reset_edge;
+  int           ready_low_from;
+  int           ready_low_to;
+  int           ready_low_checked;
   int           arrival_edge [0:NODES-1];
   int           arrival_first [0:NODES-1];
 
@@ -503,6 +508,7 @@
     int coming;
     coming      = edge_count + 1;
     drive_state = output_state();
+    drive_reset = rst_n;
     if (!presenting && send_pointer < next_id && not_before[send_pointer] <= coming) begin
       if (gap_percent == 0 || random_range(1, 100) > gap_percent)
         presenting = 1'b1;
@@ -544,6 +550,7 @@
     step_t                step;
     beat_t                beat;
     bit                   fill_free;
+    logic [511:0]         stable_mask;
 
     edge_count = edge_count + 1;
     edge_now   = edge_count;
@@ -554,9 +561,25 @@
 
     if (x_check_on)
       check_unknown(edge_now);
-    if (output_state() !== drive_state)
+
+    // In test mode q_ready follows rst_n through the synchroniser bypass, so
+    // it may change within the cycle in which rst_n changes.
+    stable_mask = '1;
+    if (test_mode && rst_n !== drive_reset)
+      stable_mask[511] = 1'b0;
+    if ((output_state() & stable_mask) !== (drive_state & stable_mask))
       fail(OUTPUT_CHECK, $sformatf("outputs changed between two clock edges before edge %0d (rst_n %b test_mode %b): %s",
-                                   edge_now, rst_n, test_mode, changed_outputs(drive_state, output_state())));
+                                   edge_now, rst_n, test_mode,
+                                   changed_outputs(drive_state & stable_mask, output_state() & stable_mask)));
+
+    // q_ready held low by a reset under test
+    if (edge_now >= ready_low_from && edge_now <= ready_low_to) begin
+      ready_low_checked++;
+      if (q_ready !== 1'b0)
+        fail(RESET_CHECK, $sformatf("q_ready %b at edge %0d, edge %0d of the reset (rst_n %b test_mode %b), low expected at edges %0d to %0d",
+                                    q_ready, edge_now, edge_now - ready_reset_edge + 1, rst_n, test_mode,
+                                    ready_low_from, ready_low_to));
+    end
 
     // ------------------------------------------------------------------
     // Reset low
@@ -1645,6 +1668,124 @@
   endtask
 
   // ==========================================================================
+  // Test: q_ready through a reset in each grant cycle
+  // ==========================================================================
+  // rst_n falls in each grant cycle of a beat while q_valid stays high. The
+  // edges at which q_ready must be low, and the edge at which the waiting
+  // beat must go in, are counted from the first edge after the fall.
+  task automatic test_reset_ready(bit with_test_mode);
+    node_set_t nodes;
+    int    lanes_per_beat [0:1];
+    int    first_beat;
+    int    first_edge;
+    int    open_edge;
+    int    held;
+    int    id;
+    int    waited;
+    int    resets_done;
+    int    edges_expected;
+    beat_t beat;
+
+    edge_limit = edge_count + 6000;
+    ready_low_checked = 0;
+    test_mode       = with_test_mode;
+    test_mode_reset = with_test_mode;
+    nodes[0] = node_id(2, 4'b1010, 4'b0110, 4'b1001);
+    nodes[1] = node_id(2, 4'b1011, 4'b0110, 4'b1001);
+    nodes[2] = node_id(2, 4'b1010, 4'b0111, 4'b1001);
+    nodes[3] = node_id(2, 4'b1011, 4'b0111, 4'b1001);
+
+    // Eight-lane beats leave q_ready high every second cycle, four-lane
+    // beats every cycle, so the reset meets both decodes at its first edges.
+    lanes_per_beat[0] = LANES;
+    lanes_per_beat[1] = ISSUE_WIDTH;
+    resets_done    = 0;
+    edges_expected = 0;
+    for (int traffic = 0; traffic < 2; traffic++) begin
+      for (int offset = 1; offset <= GRANT_WINDOW; offset++) begin
+        enable_all(nodes, 4);
+        warm_nodes(nodes, 4);
+        wait_quiet();
+
+        // conflict-free beats back to back, so q_valid stays high
+        first_beat = next_id;
+        for (int b = 0; b < 48; b++) begin
+          beat = empty_beat();
+          for (int k = 0; k < lanes_per_beat[traffic]; k++)
+            beat = put_step(beat, (k * LANES / lanes_per_beat[traffic] + b) % LANES,
+                            step_in_node(nodes[k % 4], 4));
+          id = send(beat);
+        end
+
+        // edge 0 is an acceptance a few beats into the stream
+        waited = 0;
+        do begin
+          @(posedge clk);
+          waited++;
+        end while (!(send_pointer > first_beat + 6 && scoreboard.accept_edge[send_pointer - 1] == edge_count)
+                   && waited < 200);
+        if (waited >= 200) begin
+          fail(TEST_CHECK, "no beat of the stream was accepted");
+          break;
+        end
+        cycles(offset - 1);
+
+        // fall inside the grant cycle
+        #(period_ns * (0.35 + 0.3 * real'(random_range(0, 1000)) / 1000.0));
+        first_edge       = edge_count + 1;
+        ready_reset_edge = first_edge;
+
+        // low edges, with first_edge + RESET_CYCLES the first to see rst_n high
+        if (with_test_mode) begin
+          ready_low_from = first_edge;
+          ready_low_to   = first_edge + RESET_CYCLES - 1 + SWEEP_CYCLES;
+          open_edge      = ready_low_to + 1;
+        end else begin
+          ready_low_from = first_edge + 2;
+          ready_low_to   = first_edge + RESET_CYCLES + SWEEP_CYCLES + 1;
+          open_edge      = ready_low_to + 1;
+        end
+        edges_expected += ready_low_to - ready_low_from + 1;
+
+        // rst_n low for RESET_CYCLES
+        rst_n = 1'b0;
+        #(period_ns * RESET_CYCLES);
+        rst_n = 1'b1;
+        held  = send_pointer;
+        if (held >= next_id || !presenting)
+          fail(TEST_CHECK, $sformatf("no beat was waiting through the reset at edge %0d", first_edge));
+
+        // the waiting beat goes in at the first edge with q_ready high
+        while (edge_count < open_edge + 1)
+          @(posedge clk);
+        if (rise_edge != first_edge + RESET_CYCLES)
+          fail(TEST_CHECK, $sformatf("rst_n low at edges %0d to %0d, expected %0d edges",
+                                     first_edge, rise_edge - 1, RESET_CYCLES));
+        if (scoreboard.accept_edge[held] != open_edge)
+          fail(RESET_CHECK, $sformatf("beat %0d waiting through the reset from edge %0d was accepted at edge %0d, expected %0d",
+                                      held, first_edge, scoreboard.accept_edge[held], open_edge));
+        wait_done(held);
+        if (scoreboard.result_lost[held] || scoreboard.result_edge[held] != open_edge + LATENCY)
+          fail(RESET_CHECK, $sformatf("beat %0d accepted at edge %0d after the reset returned its result at edge %0d, expected %0d",
+                                      held, scoreboard.accept_edge[held], scoreboard.result_edge[held], open_edge + LATENCY));
+        $display("reset_ready: %0d-lane beats, rst_n fell %0d cycles after an acceptance, q_ready low at edges %0d to %0d, beat %0d accepted at edge %0d, result at edge %0d",
+                 lanes_per_beat[traffic], offset, ready_low_from, ready_low_to, held,
+                 scoreboard.accept_edge[held], scoreboard.result_edge[held]);
+        resets_done++;
+        wait_quiet();
+      end
+    end
+
+    ready_low_from = -1;
+    ready_low_to   = -2;
+    $display("reset_ready: %0d resets, q_ready checked low at %0d edges", resets_done, ready_low_checked);
+    if (resets_done != 2 * GRANT_WINDOW || ready_low_checked != edges_expected)
+      fail(TEST_CHECK, $sformatf("%0d resets and %0d edges checked, expected %0d and %0d",
+                                 resets_done, ready_low_checked, 2 * GRANT_WINDOW, edges_expected));
+    wait_fabric_idle();
+  endtask
+
+  // ==========================================================================
   // Test: cell faces and skip distances
   // ==========================================================================
   int    case_count;
@@ -2400,6 +2541,10 @@
     end
     watch_node      = -1;
     watch_fill_edge = -1;
+    ready_reset_edge  = -1;
+    ready_low_from    = -1;
+    ready_low_to      = -2;
+    ready_low_checked = 0;
     for (int node = 0; node < NODES; node++) begin
       arrival_edge[node]  = -1;
       arrival_first[node] = -1;
@@ -2432,6 +2577,10 @@
       test_reset_mid();
     else if (test_name == "reset_random")
       test_reset_random();
+    else if (test_name == "reset_ready") begin
+      test_reset_ready(1'b0);
+      test_reset_ready(1'b1);
+    end
     else if (test_name == "faces")
       test_faces();
     else if (test_name == "thrash")
