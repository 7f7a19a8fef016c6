// ============================================================================
// svw_reset_tb.sv  Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module svw_reset_tb;
  import svw_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                          q_valid;
  logic                          q_ready;
  logic                          q_config;
  logic [LANES-1:0]              q_active;
  logic [LANES*VOLUME_WIDTH-1:0] q_volume;
  logic [LANES*COORD_WIDTH-1:0]  q_pos_x;
  logic [LANES*COORD_WIDTH-1:0]  q_pos_y;
  logic [LANES*COORD_WIDTH-1:0]  q_pos_z;
  logic [LANES*COORD_WIDTH-1:0]  q_rdir_x;
  logic [LANES*COORD_WIDTH-1:0]  q_rdir_y;
  logic [LANES*COORD_WIDTH-1:0]  q_rdir_z;
  logic                          r_valid;
  logic [LANES-1:0]              r_active;
  logic [LANES-1:0]              r_resident;
  logic [LANES-1:0]              r_retry;
  logic [LANES*2-1:0]            r_level;
  logic [LANES*BRICK_WIDTH-1:0]  r_brick;
  logic [LANES*SKIP_WIDTH-1:0]   r_skip;
  logic                          m_req_valid;
  logic                          m_req_ready;
  logic                          m_req_kind;
  logic [TAG_WIDTH-1:0]          m_req_tag;
  logic                          m_req_last;
  logic [NODE_WIDTH-1:0]         m_req_addr;
  logic [MASK_WIDTH-1:0]         m_req_data;
  logic                          m_fill_valid;
  logic [TAG_WIDTH-1:0]          m_fill_tag;
  logic [127:0]                  m_fill_data;
  logic                          m_fill_credit;
  logic                          clk;
  logic                          rst_n;
  logic                          test_mode;
  logic                          scan_en;
  logic [7:0]                    scan_in;
  logic [7:0]                    scan_out;

  // Nothing is preloaded, so every flop and SRAM word starts at X
  svw dut (
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_config      (q_config),
    .q_active      (q_active),
    .q_volume      (q_volume),
    .q_pos_x       (q_pos_x),
    .q_pos_y       (q_pos_y),
    .q_pos_z       (q_pos_z),
    .q_rdir_x      (q_rdir_x),
    .q_rdir_y      (q_rdir_y),
    .q_rdir_z      (q_rdir_z),
    .r_valid       (r_valid),
    .r_active      (r_active),
    .r_resident    (r_resident),
    .r_retry       (r_retry),
    .r_level       (r_level),
    .r_brick       (r_brick),
    .r_skip        (r_skip),
    .m_req_valid   (m_req_valid),
    .m_req_ready   (m_req_ready),
    .m_req_kind    (m_req_kind),
    .m_req_tag     (m_req_tag),
    .m_req_last    (m_req_last),
    .m_req_addr    (m_req_addr),
    .m_req_data    (m_req_data),
    .m_fill_valid  (m_fill_valid),
    .m_fill_tag    (m_fill_tag),
    .m_fill_data   (m_fill_data),
    .m_fill_credit (m_fill_credit),
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Inputs and reset
  // ==========================================================================
  // RESET_HELD_HIGH leaves rst_n high throughout, so the check must fail.

  initial begin
    q_valid      = 1'b0;
    q_config     = 1'b0;
    q_active     = '0;
    q_volume     = '0;
    q_pos_x      = '0;
    q_pos_y      = '0;
    q_pos_z      = '0;
    q_rdir_x     = '0;
    q_rdir_y     = '0;
    q_rdir_z     = '0;
    m_req_ready  = 1'b1;
    m_fill_valid = 1'b0;
    m_fill_tag   = '0;
    m_fill_data  = '0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
`ifdef RESET_HELD_HIGH
    rst_n        = 1'b1;
`else
    rst_n        = 1'b0;
`endif
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  // Outputs are sampled on the falling edge, half a cycle after they change.

  localparam int CONTROLS = 10;

  string       control_name  [CONTROLS];
  int          unknown_count [CONTROLS];
  int          first_unknown [CONTROLS];
  logic [15:0] control_value [CONTROLS];
  int          ready_cycle;
  int          credit_count;
  int          failed;

  always_comb begin
    control_value[0] = 16'(q_ready);
    control_value[1] = 16'(r_valid);
    control_value[2] = 16'(r_active);
    control_value[3] = 16'(r_retry);
    control_value[4] = 16'(r_resident);
    control_value[5] = 16'(m_req_valid);
    control_value[6] = 16'(m_req_kind);
    control_value[7] = 16'(m_req_last);
    control_value[8] = 16'(m_fill_credit);
    control_value[9] = 16'(scan_out);
  end

  initial begin
    control_name = '{"q_ready", "r_valid", "r_active", "r_retry", "r_resident",
                     "m_req_valid", "m_req_kind", "m_req_last", "m_fill_credit", "scan_out"};
    for (int c = 0; c < CONTROLS; c++) begin
      unknown_count[c] = 0;
      first_unknown[c] = -1;
    end
    ready_cycle  = -1;
    credit_count = 0;

    // reset low for RESET_CYCLES rising edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);

    // outputs after release
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CONTROLS; c++) begin
        if ($isunknown(control_value[c])) begin
          if (unknown_count[c] == 0) begin
            first_unknown[c] = cycle;
          end
          unknown_count[c]++;
        end
      end
      if (ready_cycle < 0 && q_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (m_fill_credit === 1'b1) begin
        credit_count++;
      end
    end

    // summary
    failed = 0;
    for (int c = 0; c < CONTROLS; c++) begin
      if (unknown_count[c] > 0) begin
        failed = 1;
        $display("%-14s unknown in %0d of %0d cycles, first in cycle %0d", control_name[c], unknown_count[c],
                 CHECK_CYCLES, first_unknown[c]);
      end else begin
        $display("%-14s known in all %0d cycles", control_name[c], CHECK_CYCLES);
      end
    end
    $display("q_ready rose in cycle %0d, %0d credit pulses", ready_cycle, credit_count);

    if (failed) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
