// ============================================================================
// svw_leaf.sv  Leaf cache banks, valid and fresh flops
// ============================================================================

module svw_leaf
  import svw_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [BANKS-1:0]                      look_en,
  input  logic [BANKS*LEAF_ROW_WIDTH-1:0]       look_row,

  input  logic                                  fill_en,
  input  logic [BANK_WIDTH-1:0]                 fill_bank,
  input  logic [LEAF_ROW_WIDTH-1:0]             fill_row,
  input  logic [LEAF_WORD_WIDTH-1:0]            fill_word,

  input  logic                                  invalidate,

  input  logic [ISSUE_WIDTH-1:0]                clr_valid,
  input  logic [ISSUE_WIDTH*BANK_WIDTH-1:0]     clr_bank,
  input  logic [ISSUE_WIDTH*LEAF_ROW_WIDTH-1:0] clr_row,

  output logic [BANKS*LEAF_WORD_WIDTH-1:0]      leaf_word,
  output logic [BANKS-1:0]                      leaf_row_valid,

  input  logic [BANK_WIDTH-1:0]                 status_bank,
  input  logic [LEAF_ROW_WIDTH-1:0]             status_row,
  output logic                                  status_fresh,

  output logic                                  fresh_set_valid,
  output logic [BANK_WIDTH-1:0]                 fresh_set_bank,
  output logic [LEAF_ROW_WIDTH-1:0]             fresh_set_row,
  output logic [BANKS-1:0]                      fresh_clear_valid,
  output logic [BANKS*LEAF_ROW_WIDTH-1:0]       fresh_clear_row,
  output logic                                  fresh_clear_all
);

  localparam int ROWS = 1 << LEAF_ROW_WIDTH;

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic [BANKS-1:0]           fill_here;
  logic [BANKS-1:0]           macro_enable;
  logic [BANKS-1:0]           macro_write;
  logic [BANKS-1:0]           lookup_access;
  logic [LEAF_ROW_WIDTH-1:0]  macro_row [BANKS];
  logic [LEAF_WORD_WIDTH-1:0] macro_write_data;
  logic                       fill_clock;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_here[b] = fill_en & (fill_bank == BANK_WIDTH'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable  <= '0;
      macro_write   <= '0;
      lookup_access <= '0;
    end else begin
      macro_enable  <= look_en | fill_here;
      macro_write   <= fill_here;
      lookup_access <= look_en;
    end
  end

  // The fill unit only takes a bank that the granted group leaves free
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      macro_row[b] <= look_en[b] ? look_row[b*LEAF_ROW_WIDTH +: LEAF_ROW_WIDTH] : fill_row;
    end
  end

  svw_clock_gate u_gate_fill (
    .clk       (clk),
    .enable    (fill_en),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    macro_write_data <= fill_word;
  end

  // ==========================================================================
  // Leaf banks
  // ==========================================================================

  logic [LEAF_WORD_WIDTH-1:0] bank_word [BANKS];

  svw_leaf_ram u_leaf_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_row[0]),
    .write_data (macro_write_data),
    .read_data  (bank_word[0])
  );

  svw_leaf_ram u_leaf_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_row[1]),
    .write_data (macro_write_data),
    .read_data  (bank_word[1])
  );

  svw_leaf_ram u_leaf_bank2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_row[2]),
    .write_data (macro_write_data),
    .read_data  (bank_word[2])
  );

  svw_leaf_ram u_leaf_bank3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_row[3]),
    .write_data (macro_write_data),
    .read_data  (bank_word[3])
  );

  // ==========================================================================
  // Row status and channel registers
  // ==========================================================================

  logic [ROWS-1:0]  row_valid [BANKS];
  logic [ROWS-1:0]  row_fresh [BANKS];
  logic [BANKS-1:0] lookup_read;
  logic [BANKS-1:0] access_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read <= '0;
    end else begin
      lookup_read <= lookup_access;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      access_valid[b] <= row_valid[b][macro_row[b]];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_channel
    logic                       channel_clock;
    logic [LEAF_WORD_WIDTH-1:0] channel_word;
    logic                       channel_valid;

    svw_clock_gate u_gate_channel (
      .clk       (clk),
      .enable    (lookup_read[b]),
      .scan_en   (scan_en),
      .gated_clk (channel_clock)
    );

    always_ff @(posedge channel_clock) begin
      channel_word  <= bank_word[b];
      channel_valid <= access_valid[b];
    end

    assign leaf_word[b*LEAF_WORD_WIDTH +: LEAF_WORD_WIDTH] = channel_word;
    assign leaf_row_valid[b]                               = channel_valid;
  end

  // ==========================================================================
  // Fill writes and invalidate in flight
  // ==========================================================================

  localparam int RECENT = 3;

  logic                      fill_pending;
  logic [BANK_WIDTH-1:0]     fill_pending_bank;
  logic [LEAF_ROW_WIDTH-1:0] fill_pending_row;
  logic                      invalidate_pending;
  logic [RECENT-1:0]         recent_valid;
  logic [BANK_WIDTH-1:0]     recent_bank [RECENT];
  logic [LEAF_ROW_WIDTH-1:0] recent_row  [RECENT];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending       <= 1'b0;
      invalidate_pending <= 1'b0;
      recent_valid       <= '0;
    end else begin
      fill_pending       <= fill_en;
      invalidate_pending <= invalidate;
      recent_valid       <= {recent_valid[RECENT-2:0], fill_pending};
    end
  end

  always_ff @(posedge clk) begin
    fill_pending_bank <= fill_bank;
    fill_pending_row  <= fill_row;
    recent_bank[0]    <= fill_pending_bank;
    recent_row[0]     <= fill_pending_row;
    for (int i = 1; i < RECENT; i++) begin
      recent_bank[i] <= recent_bank[i-1];
      recent_row[i]  <= recent_row[i-1];
    end
  end

  // ==========================================================================
  // Fresh clear on a lookup hit
  // ==========================================================================
  // A hit reaches this point four cycles after its row was read. A fill that
  // wrote the row since then (the three recent writes and the one landing at
  // this edge) holds a new node, so its fresh bit must not be cleared.

  logic [BANKS-1:0]          hit_any;
  logic [LEAF_ROW_WIDTH-1:0] hit_row [BANKS];
  logic [BANKS-1:0]          hit_suppress;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit_any[b] = 1'b0;
      hit_row[b] = '0;
      for (int k = 0; k < ISSUE_WIDTH; k++) begin
        if (clr_valid[k] && clr_bank[k*BANK_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(b)) begin
          hit_any[b] = 1'b1;
          hit_row[b] = hit_row[b] | clr_row[k*LEAF_ROW_WIDTH +: LEAF_ROW_WIDTH];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit_suppress[b] = fill_pending
                      & (fill_pending_bank == BANK_WIDTH'(b))
                      & (fill_pending_row == hit_row[b]);
      for (int i = 0; i < RECENT; i++) begin
        hit_suppress[b] = hit_suppress[b]
                        | (recent_valid[i] & (recent_bank[i] == BANK_WIDTH'(b)) & (recent_row[i] == hit_row[b]));
      end
      fresh_clear_valid[b]                                = hit_any[b] & ~hit_suppress[b];
      fresh_clear_row[b*LEAF_ROW_WIDTH +: LEAF_ROW_WIDTH] = hit_row[b];
    end
  end

  // ==========================================================================
  // Valid and fresh flops
  // ==========================================================================
  // An invalidate clears every row at the edge where a fill write lands, so
  // the clear wins and the killed fill leaves its row invalid.

  logic [ROWS-1:0] set_vector   [BANKS];
  logic [ROWS-1:0] clear_vector [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      set_vector[b]   = '0;
      clear_vector[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        set_vector[b][r]   = fill_pending & (fill_pending_bank == BANK_WIDTH'(b))
                           & (fill_pending_row == LEAF_ROW_WIDTH'(r));
        clear_vector[b][r] = fresh_clear_valid[b] & (hit_row[b] == LEAF_ROW_WIDTH'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || invalidate_pending) begin
        row_valid[b] <= '0;
        row_fresh[b] <= '0;
      end else begin
        row_valid[b] <= row_valid[b] | set_vector[b];
        row_fresh[b] <= set_vector[b] | (row_fresh[b] & ~clear_vector[b]);
      end
    end
  end

  // ==========================================================================
  // Fresh status for the fill unit
  // ==========================================================================

  assign status_fresh    = row_fresh[status_bank][status_row];
  assign fresh_set_valid = fill_pending;
  assign fresh_set_bank  = fill_pending_bank;
  assign fresh_set_row   = fill_pending_row;
  assign fresh_clear_all = invalidate_pending;

endmodule
