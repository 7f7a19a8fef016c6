// ============================================================================
// svw_skip.sv  Exit distance of the empty cell along the ray
// ============================================================================

module svw_skip
  import svw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [1:0]             in_level,
  input  logic [COORD_WIDTH-1:0] in_pos_x,
  input  logic [COORD_WIDTH-1:0] in_pos_y,
  input  logic [COORD_WIDTH-1:0] in_pos_z,
  input  logic [COORD_WIDTH-1:0] in_rdir_x,
  input  logic [COORD_WIDTH-1:0] in_rdir_y,
  input  logic [COORD_WIDTH-1:0] in_rdir_z,

  output logic                   out_valid,
  output logic [SKIP_WIDTH-1:0]  out_skip
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int AXES           = 3;
  localparam int OFFSET_WIDTH   = 14;
  localparam int ROWS           = OFFSET_WIDTH + 2;
  localparam int FRACTION_WIDTH = 8;
  localparam int SUM_WIDTH      = SKIP_WIDTH + FRACTION_WIDTH;
  localparam int ROW_WIDTH      = SUM_WIDTH + 1;

  logic [COORD_WIDTH-1:0] position  [AXES];
  logic [COORD_WIDTH-1:0] direction [AXES];

  assign position[0]  = in_pos_x;
  assign position[1]  = in_pos_y;
  assign position[2]  = in_pos_z;
  assign direction[0] = in_rdir_x;
  assign direction[1] = in_rdir_y;
  assign direction[2] = in_rdir_z;

  // ==========================================================================
  // Boundary offset and magnitude
  // ==========================================================================
  // The boundary distance is n = offset + 1, with the offset inverted for a
  // positive direction. The product adds the magnitude once more instead of
  // forming n, so no incrementer is needed here.

  logic [OFFSET_WIDTH-1:0] offset_mask;
  logic                    level_zero;
  logic                    compute_enable;
  logic [OFFSET_WIDTH-1:0] offset    [AXES];
  logic [COORD_WIDTH-1:0]  magnitude [AXES];
  logic                    parallel  [AXES];

  assign offset_mask    = {{2{in_level[1] & in_level[0]}}, {2{in_level[1]}}, {10{1'b1}}};
  assign level_zero     = in_level == LEVEL_BRICK;
  assign compute_enable = in_valid & ~level_zero;

  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      offset[a]    = (position[a][OFFSET_WIDTH-1:0] ^ {OFFSET_WIDTH{~direction[a][15]}}) & offset_mask;
      magnitude[a] = (direction[a] ^ {COORD_WIDTH{direction[a][15]}}) + COORD_WIDTH'(direction[a][15]);
      parallel[a]  = direction[a] == '0;
    end
  end

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic                    operand_clock;
  logic                    operand_valid;
  logic                    operand_zero;
  logic [OFFSET_WIDTH-1:0] operand_offset    [AXES];
  logic [COORD_WIDTH-1:0]  operand_magnitude [AXES];
  logic                    operand_parallel  [AXES];

  svw_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (compute_enable),
    .scan_en   (scan_en),
    .gated_clk (operand_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_zero <= level_zero;
  end

  always_ff @(posedge operand_clock) begin
    for (int a = 0; a < AXES; a++) begin
      operand_offset[a]    <= offset[a];
      operand_magnitude[a] <= magnitude[a];
      operand_parallel[a]  <= parallel[a];
    end
  end

  // ==========================================================================
  // Partial products and carry-save tree
  // ==========================================================================
  // Rows are 24 bits wide plus a sticky top bit, because every sum of 2^24 or
  // more saturates. A row sets the sticky bit when it has bits above bit 23,
  // and a compressor sets it when a carry leaves bit 23. The constant 255 row
  // turns the floor of the sum over 256 into the ceiling of the product.

  function automatic logic [ROW_WIDTH-1:0] csa_sum(input logic [ROW_WIDTH-1:0] a,
                                                   input logic [ROW_WIDTH-1:0] b,
                                                   input logic [ROW_WIDTH-1:0] c);
    return {a[SUM_WIDTH] | b[SUM_WIDTH] | c[SUM_WIDTH], a[SUM_WIDTH-1:0] ^ b[SUM_WIDTH-1:0] ^ c[SUM_WIDTH-1:0]};
  endfunction

  function automatic logic [ROW_WIDTH-1:0] csa_carry(input logic [ROW_WIDTH-1:0] a,
                                                     input logic [ROW_WIDTH-1:0] b,
                                                     input logic [ROW_WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [ROW_WIDTH-1:0] row        [AXES][ROWS];
  logic [ROW_WIDTH-1:0] level1     [AXES][11];
  logic [ROW_WIDTH-1:0] level2     [AXES][8];
  logic [ROW_WIDTH-1:0] level3     [AXES][6];
  logic [ROW_WIDTH-1:0] level4     [AXES][4];
  logic [ROW_WIDTH-1:0] level5     [AXES][3];
  logic [ROW_WIDTH-1:0] tree_sum   [AXES];
  logic [ROW_WIDTH-1:0] tree_carry [AXES];
  logic [FRACTION_WIDTH:0] fraction [AXES];

  always_comb begin
    for (int a = 0; a < AXES; a++) begin

      // partial product rows
      for (int j = 0; j < OFFSET_WIDTH; j++) begin
        row[a][j] = {|(operand_magnitude[a] >> (SUM_WIDTH - j)), SUM_WIDTH'(operand_magnitude[a]) << j}
                    & {ROW_WIDTH{operand_offset[a][j]}};
      end
      row[a][ROWS-2] = ROW_WIDTH'(operand_magnitude[a]);
      row[a][ROWS-1] = ROW_WIDTH'(255);

      // 16 to 11 rows
      for (int g = 0; g < 5; g++) begin
        level1[a][2*g]   = csa_sum(row[a][3*g], row[a][3*g+1], row[a][3*g+2]);
        level1[a][2*g+1] = csa_carry(row[a][3*g], row[a][3*g+1], row[a][3*g+2]);
      end
      level1[a][10] = row[a][15];

      // 11 to 8 rows
      for (int g = 0; g < 3; g++) begin
        level2[a][2*g]   = csa_sum(level1[a][3*g], level1[a][3*g+1], level1[a][3*g+2]);
        level2[a][2*g+1] = csa_carry(level1[a][3*g], level1[a][3*g+1], level1[a][3*g+2]);
      end
      level2[a][6] = level1[a][9];
      level2[a][7] = level1[a][10];

      // 8 to 6 rows
      for (int g = 0; g < 2; g++) begin
        level3[a][2*g]   = csa_sum(level2[a][3*g], level2[a][3*g+1], level2[a][3*g+2]);
        level3[a][2*g+1] = csa_carry(level2[a][3*g], level2[a][3*g+1], level2[a][3*g+2]);
      end
      level3[a][4] = level2[a][6];
      level3[a][5] = level2[a][7];

      // 6 to 4 rows
      for (int g = 0; g < 2; g++) begin
        level4[a][2*g]   = csa_sum(level3[a][3*g], level3[a][3*g+1], level3[a][3*g+2]);
        level4[a][2*g+1] = csa_carry(level3[a][3*g], level3[a][3*g+1], level3[a][3*g+2]);
      end

      // 4 to 3 rows
      level5[a][0] = csa_sum(level4[a][0], level4[a][1], level4[a][2]);
      level5[a][1] = csa_carry(level4[a][0], level4[a][1], level4[a][2]);
      level5[a][2] = level4[a][3];

      // 3 to 2 rows
      tree_sum[a]   = csa_sum(level5[a][0], level5[a][1], level5[a][2]);
      tree_carry[a] = csa_carry(level5[a][0], level5[a][1], level5[a][2]);

      // carry out of the fraction bits
      fraction[a] = {1'b0, tree_sum[a][FRACTION_WIDTH-1:0]} + {1'b0, tree_carry[a][FRACTION_WIDTH-1:0]};
    end
  end

  // ==========================================================================
  // Carry-save register
  // ==========================================================================

  logic                  save_clock;
  logic                  save_valid;
  logic                  save_zero;
  logic [SKIP_WIDTH-1:0] save_sum      [AXES];
  logic [SKIP_WIDTH-1:0] save_carry    [AXES];
  logic                  save_fraction [AXES];
  logic                  save_overflow [AXES];
  logic                  save_parallel [AXES];

  svw_clock_gate u_gate_save (
    .clk       (clk),
    .enable    (operand_valid & ~operand_zero),
    .scan_en   (scan_en),
    .gated_clk (save_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    save_zero <= operand_zero;
  end

  always_ff @(posedge save_clock) begin
    for (int a = 0; a < AXES; a++) begin
      save_sum[a]      <= tree_sum[a][SUM_WIDTH-1:FRACTION_WIDTH];
      save_carry[a]    <= tree_carry[a][SUM_WIDTH-1:FRACTION_WIDTH];
      save_fraction[a] <= fraction[a][FRACTION_WIDTH];
      save_overflow[a] <= tree_sum[a][SUM_WIDTH] | tree_carry[a][SUM_WIDTH];
      save_parallel[a] <= operand_parallel[a];
    end
  end

  // ==========================================================================
  // Final add and saturation
  // ==========================================================================
  // A parallel axis is forced to 65535, which leaves it out of the minimum
  // and gives 65535 when every axis is parallel.

  logic [SKIP_WIDTH:0]   ceiling  [AXES];
  logic                  saturate [AXES];
  logic [SKIP_WIDTH-1:0] term     [AXES];

  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      ceiling[a]  = {1'b0, save_sum[a]} + {1'b0, save_carry[a]} + (SKIP_WIDTH+1)'(save_fraction[a]);
      saturate[a] = ceiling[a][SKIP_WIDTH] | save_overflow[a] | save_parallel[a];
      term[a]     = (ceiling[a][SKIP_WIDTH-1:0] | {SKIP_WIDTH{saturate[a]}}) & {SKIP_WIDTH{~save_zero}};
    end
  end

  // ==========================================================================
  // Term register
  // ==========================================================================

  logic                  term_clock;
  logic [SKIP_WIDTH-1:0] term_hold [AXES];

  svw_clock_gate u_gate_term (
    .clk       (clk),
    .enable    (save_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= save_valid;
    end
  end

  always_ff @(posedge term_clock) begin
    for (int a = 0; a < AXES; a++) begin
      term_hold[a] <= term[a];
    end
  end

  // ==========================================================================
  // Minimum of three
  // ==========================================================================

  logic x_at_most_y;
  logic x_at_most_z;
  logic y_at_most_z;

  assign x_at_most_y = term_hold[0] <= term_hold[1];
  assign x_at_most_z = term_hold[0] <= term_hold[2];
  assign y_at_most_z = term_hold[1] <= term_hold[2];

  always_comb begin
    if (x_at_most_y && x_at_most_z) begin
      out_skip = term_hold[0];
    end else if (y_at_most_z) begin
      out_skip = term_hold[1];
    end else begin
      out_skip = term_hold[2];
    end
  end

endmodule
