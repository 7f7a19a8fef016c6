// ============================================================================
// svw_lane.sv  Leaf select, classification, rank and brick address
// ============================================================================

module svw_lane
  import svw_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             in_valid,
  input  logic                             in_root_bit,
  input  logic                             in_child_bit,
  input  logic [BANK_WIDTH-1:0]            in_leaf_bank,
  input  logic [LEAF_TAG_WIDTH-1:0]        in_leaf_tag,
  input  logic [BIT_INDEX_WIDTH-1:0]       in_brick_index,
  input  logic [BANKS*LEAF_WORD_WIDTH-1:0] in_leaf_word,
  input  logic [BANKS-1:0]                 in_leaf_row_valid,

  output logic                             cls_valid,
  output logic [1:0]                       cls_level,
  output logic                             cls_resident,
  output logic                             cls_retry,
  output logic                             cls_hit,
  output logic                             cls_miss,

  output logic                             add_valid,
  output logic [1:0]                       add_level,
  output logic                             add_resident,
  output logic                             add_retry,
  output logic [BRICK_WIDTH-1:0]           add_brick
);

  // ==========================================================================
  // Bank select and brick decode
  // ==========================================================================
  // The bank word is selected before the input register, so the register
  // holds one leaf word instead of four.

  logic [LEAF_WORD_WIDTH-1:0] leaf_word;
  logic                       row_valid;
  logic                       tag_equal;
  logic [MASK_WIDTH-1:0]      brick_select;
  logic [MASK_WIDTH-1:0]      brick_below;

  assign leaf_word = in_leaf_word[in_leaf_bank*LEAF_WORD_WIDTH +: LEAF_WORD_WIDTH];
  assign row_valid = in_leaf_row_valid[in_leaf_bank];
  assign tag_equal = leaf_word[100:96] == in_leaf_tag;

  always_comb begin
    for (int b = 0; b < MASK_WIDTH; b++) begin
      brick_select[b] = in_brick_index == BIT_INDEX_WIDTH'(b);
      brick_below[b]  = in_brick_index >  BIT_INDEX_WIDTH'(b);
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                   in_clock;
  logic                   input_valid;
  logic                   input_root_bit;
  logic                   input_child_bit;
  logic                   input_leaf_hit;
  logic                   input_brick_bit;
  logic [MASK_WIDTH-1:0]  input_mask_below;
  logic [BRICK_WIDTH-1:0] input_base;

  svw_clock_gate u_gate_in (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge in_clock) begin
    input_root_bit   <= in_root_bit;
    input_child_bit  <= in_child_bit;
    input_leaf_hit   <= row_valid & tag_equal;
    input_brick_bit  <= |(leaf_word[63:0] & brick_select);
    input_mask_below <= leaf_word[63:0] & brick_below;
    input_base       <= leaf_word[95:64];
  end

  // ==========================================================================
  // Rank of the brick
  // ==========================================================================
  // The count of mask bits below the brick stops at four quarter counts,
  // which the next stage adds to the base, so neither stage holds the whole
  // 64-bit count.

  logic [1:0] count2  [32];
  logic [2:0] count4  [16];
  logic [3:0] count8  [8];
  logic [4:0] count16 [4];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count2[i] = {1'b0, input_mask_below[2*i]} + {1'b0, input_mask_below[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      count4[i] = {1'b0, count2[2*i]} + {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      count8[i] = {1'b0, count4[2*i]} + {1'b0, count4[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      count16[i] = {1'b0, count8[2*i]} + {1'b0, count8[2*i+1]};
    end
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  logic       node_present;
  logic       leaf_hit;
  logic       leaf_miss;
  logic       resident;
  logic [1:0] level;

  assign node_present = input_root_bit & input_child_bit;
  assign leaf_hit     = node_present & input_leaf_hit;
  assign leaf_miss    = node_present & ~input_leaf_hit;
  assign resident     = leaf_hit & input_brick_bit;

  always_comb begin
    if (!input_root_bit) begin
      level = LEVEL_ROOT;
    end else if (!input_child_bit) begin
      level = LEVEL_NODE;
    end else if (leaf_hit && !input_brick_bit) begin
      level = LEVEL_LEAF;
    end else begin
      level = LEVEL_BRICK;
    end
  end

  // ==========================================================================
  // Class register
  // ==========================================================================
  // Hit and miss drive the touch, fill and fresh-clear enables, so they are
  // reset with the valid bit and never carry stale data.

  logic                   class_clock;
  logic [4:0]             class_quarter [4];
  logic [BRICK_WIDTH-1:0] class_base;

  svw_clock_gate u_gate_class (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (class_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cls_valid <= 1'b0;
      cls_hit   <= 1'b0;
      cls_miss  <= 1'b0;
    end else begin
      cls_valid <= input_valid;
      cls_hit   <= input_valid & leaf_hit;
      cls_miss  <= input_valid & leaf_miss;
    end
  end

  always_ff @(posedge class_clock) begin
    cls_level    <= level;
    cls_resident <= resident;
    class_base   <= input_base;
    for (int i = 0; i < 4; i++) begin
      class_quarter[i] <= count16[i];
    end
  end

  assign cls_retry = cls_miss;

  // ==========================================================================
  // Brick address register
  // ==========================================================================

  logic                   add_clock;
  logic [6:0]             rank;
  logic [BRICK_WIDTH-1:0] brick_address;

  assign rank          = 7'(class_quarter[0]) + 7'(class_quarter[1]) + 7'(class_quarter[2]) + 7'(class_quarter[3]);
  assign brick_address = class_base + BRICK_WIDTH'(rank);

  svw_clock_gate u_gate_add (
    .clk       (clk),
    .enable    (cls_valid),
    .scan_en   (scan_en),
    .gated_clk (add_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= cls_valid;
    end
  end

  always_ff @(posedge add_clock) begin
    add_level    <= cls_level;
    add_resident <= cls_resident;
    add_retry    <= cls_retry;
    add_brick    <= brick_address & {BRICK_WIDTH{cls_resident}};
  end

endmodule
