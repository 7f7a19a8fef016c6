// ============================================================================
// svw_result.sv  Result alignment and result register
// ============================================================================

module svw_result
  import svw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              beat_valid,
  input  logic [LANES-1:0]                  beat_active,
  input  logic                              window_busy,

  input  logic [ISSUE_WIDTH-1:0]            lane_valid,
  input  logic [ISSUE_WIDTH*3-1:0]          lane_number,
  input  logic [ISSUE_WIDTH-1:0]            lane_late,
  input  logic [ISSUE_WIDTH-1:0]            lane_resident,
  input  logic [ISSUE_WIDTH-1:0]            lane_retry,
  input  logic [ISSUE_WIDTH*2-1:0]          lane_level,
  input  logic [ISSUE_WIDTH*BRICK_WIDTH-1:0] lane_brick,

  input  logic [ISSUE_WIDTH-1:0]            skip_valid,
  input  logic [ISSUE_WIDTH*SKIP_WIDTH-1:0] skip_distance,

  output logic                              r_valid,
  output logic [LANES-1:0]                  r_active,
  output logic [LANES-1:0]                  r_resident,
  output logic [LANES-1:0]                  r_retry,
  output logic [LANES*2-1:0]                r_level,
  output logic [LANES*BRICK_WIDTH-1:0]      r_brick,
  output logic [LANES*SKIP_WIDTH-1:0]       r_skip,

  output logic                              pipeline_empty
);

  // Beat descriptor from the window exit to the result register
  localparam int BEAT_STAGES = LATENCY - GRANT_WINDOW - 2;

  typedef struct packed {
    logic                   resident;
    logic                   retry;
    logic [1:0]             level;
    logic [BRICK_WIDTH-1:0] brick;
  } lane_class_t;

  typedef struct packed {
    logic                   resident;
    logic                   retry;
    logic [1:0]             level;
    logic [BRICK_WIDTH-1:0] brick;
    logic [SKIP_WIDTH-1:0]  skip;
  } lane_result_t;

  // ==========================================================================
  // Beat descriptor line
  // ==========================================================================

  logic [BEAT_STAGES-1:0] stage_valid;
  logic [LANES-1:0]       stage_active [BEAT_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[BEAT_STAGES-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_active[0] <= beat_active;
    for (int s = 1; s < BEAT_STAGES; s++) begin
      stage_active[s] <= stage_active[s-1];
    end
  end

  // ==========================================================================
  // Class delay to the skip output
  // ==========================================================================
  // Lane classes arrive two cycles ahead of the skip distance of the same
  // slot and wait here in slot order.

  lane_class_t                class_in      [ISSUE_WIDTH];
  lane_class_t                class_second  [ISSUE_WIDTH];
  logic [2:0]                 number_second [ISSUE_WIDTH];
  logic [ISSUE_WIDTH-1:0]     late_second;
  logic [ISSUE_WIDTH-1:0]     valid_first;
  logic [ISSUE_WIDTH-1:0]     first_clock;
  logic [ISSUE_WIDTH-1:0]     second_clock;

  // Entries are written whole, because Icarus cannot write a member of an
  // array element
  always_comb begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      class_in[k] = {lane_resident[k], lane_retry[k], lane_level[k*2 +: 2], lane_brick[k*BRICK_WIDTH +: BRICK_WIDTH]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_first <= '0;
    end else begin
      valid_first <= lane_valid;
    end
  end

  for (genvar k = 0; k < ISSUE_WIDTH; k++) begin : g_delay
    svw_clock_gate u_gate_first (
      .clk       (clk),
      .enable    (lane_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (first_clock[k])
    );

    svw_clock_gate u_gate_second (
      .clk       (clk),
      .enable    (valid_first[k]),
      .scan_en   (scan_en),
      .gated_clk (second_clock[k])
    );

    lane_class_t first_class;
    logic [2:0]  first_number;
    logic        first_late;
    lane_class_t second_class;
    logic [2:0]  second_number;
    logic        second_late;

    always_ff @(posedge first_clock[k]) begin
      first_class  <= class_in[k];
      first_number <= lane_number[k*3 +: 3];
      first_late   <= lane_late[k];
    end

    always_ff @(posedge second_clock[k]) begin
      second_class  <= first_class;
      second_number <= first_number;
      second_late   <= first_late;
    end

    assign class_second[k]  = second_class;
    assign number_second[k] = second_number;
    assign late_second[k]   = second_late;
  end

  // ==========================================================================
  // Slot to lane
  // ==========================================================================
  // Slots granted in the first cycle of a beat finish one cycle before the
  // beat's result and are parked in the alignment register. Slots granted in
  // the second cycle go straight to the result register.

  lane_result_t               slot_result [ISSUE_WIDTH];
  logic [LANES-1:0]           early_hit;
  logic [LANES-1:0]           late_hit;
  lane_result_t               early_result [LANES];
  lane_result_t               late_result  [LANES];

  always_comb begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      slot_result[k] = {class_second[k], skip_distance[k*SKIP_WIDTH +: SKIP_WIDTH]};
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      early_hit[n]    = 1'b0;
      late_hit[n]     = 1'b0;
      early_result[n] = '0;
      late_result[n]  = '0;
      for (int k = 0; k < ISSUE_WIDTH; k++) begin
        if (skip_valid[k] && number_second[k] == 3'(n) && !late_second[k]) begin
          early_hit[n]    = 1'b1;
          early_result[n] = early_result[n] | slot_result[k];
        end
        if (skip_valid[k] && number_second[k] == 3'(n) && late_second[k]) begin
          late_hit[n]    = 1'b1;
          late_result[n] = late_result[n] | slot_result[k];
        end
      end
    end
  end

  // ==========================================================================
  // Alignment register
  // ==========================================================================

  logic [LANES-1:0] align_valid;
  logic [LANES-1:0] align_clock;
  lane_result_t     align_result [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= '0;
    end else begin
      align_valid <= early_hit;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_align
    svw_clock_gate u_gate_align (
      .clk       (clk),
      .enable    (early_hit[n]),
      .scan_en   (scan_en),
      .gated_clk (align_clock[n])
    );

    lane_result_t hold;

    always_ff @(posedge align_clock[n]) begin
      hold <= early_result[n];
    end

    assign align_result[n] = hold;
  end

  // ==========================================================================
  // Result register
  // ==========================================================================
  // An active lane with no slot result was never granted, so it expired and
  // returns retry alone.

  logic [LANES-1:0]         beat_active_last;
  logic                     result_load;
  logic                     result_clock;
  lane_result_t [LANES-1:0] merged;

  assign beat_active_last = stage_active[BEAT_STAGES-1];
  assign result_load      = stage_valid[BEAT_STAGES-1];

  // Lanes are merged one per block, because Icarus cannot write a member of
  // an array element selected by a loop variable.
  for (genvar n = 0; n < LANES; n++) begin : g_merge
    lane_result_t lane_merged;

    always_comb begin
      lane_merged       = (align_valid[n] ? align_result[n] : '0) | late_result[n];
      lane_merged.retry = lane_merged.retry | (beat_active_last[n] & ~align_valid[n] & ~late_hit[n]);
    end

    assign merged[n] = lane_merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= result_load;
    end
  end

  svw_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  // The one-bit lane flags are reset, so that they are known before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      r_active   <= '0;
      r_resident <= '0;
      r_retry    <= '0;
    end else if (result_load) begin
      r_active <= beat_active_last;
      for (int n = 0; n < LANES; n++) begin
        r_resident[n] <= merged[n].resident;
        r_retry[n]    <= merged[n].retry;
      end
    end
  end

  always_ff @(posedge result_clock) begin
    for (int n = 0; n < LANES; n++) begin
      r_level[n*2 +: 2]                      <= merged[n].level;
      r_brick[n*BRICK_WIDTH +: BRICK_WIDTH]  <= merged[n].brick;
      r_skip[n*SKIP_WIDTH +: SKIP_WIDTH]     <= merged[n].skip;
    end
  end

  assign pipeline_empty = ~window_busy & ~|stage_valid & ~r_valid;

endmodule
