// ============================================================================
// svw_ready.sv  Acceptance decode of q_ready
// ============================================================================

module svw_ready
  import svw_pkg::*;
(
  input  logic             age0_over,
  input  logic [LANES-1:0] age0_excess,
  input  logic [LANES-1:0] age1_pending,
  input  logic             fill_stall,
  input  logic             touch_busy,
  input  logic             drain_start,
  input  logic             drain_waiting,
  output logic             q_ready
);

  localparam int PENDING_LIMIT = (GRANT_WINDOW + 1) * ISSUE_WIDTH - LANES;

  // Pending lanes kept by age 1
  logic [LANES-1:0] age1_at_least;
  logic             age1_over;
  logic             over_limit;

  assign age1_at_least = at_least(age1_pending);

  // Age 1 alone can pass the limit at small K, after a grant cycle with conflicts
  if (PENDING_LIMIT >= LANES) begin : g_kept_never
    assign age1_over = 1'b0;
  end else begin : g_kept_count
    assign age1_over = age1_at_least[PENDING_LIMIT];
  end

  // No reset term: the sweep flag is set by reset from the next edge, so q_ready
  // stays clear of the test-mode reset bypass.
  assign over_limit = age0_over | age1_over | (|(age1_at_least & age0_excess));
  assign q_ready    = ~fill_stall & ~touch_busy & ~drain_start & ~drain_waiting & ~over_limit;

endmodule
