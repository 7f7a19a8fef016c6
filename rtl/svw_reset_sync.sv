// ============================================================================
// svw_reset_sync.sv  Reset synchroniser with test bypass
// ============================================================================

module svw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic sample_first;
  logic sample_second;

  // Two-flop synchroniser
  always_ff @(posedge clk) begin
    sample_first  <= rst_n;
    sample_second <= sample_first;
  end

  // Test bypass
  assign rst = test_mode ? ~rst_n : ~sample_second;

endmodule
