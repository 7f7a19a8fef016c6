// ============================================================================
// svw_touch.sv  Touch banks, reset sweep and drain
// ============================================================================

module svw_touch
  import svw_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [ISSUE_WIDTH-1:0]                set_valid,
  input  logic [ISSUE_WIDTH*NODE_WIDTH-1:0]     set_node,

  input  logic                                  drain_start,
  input  logic                                  pipeline_empty,

  output logic                                  busy,
  output logic                                  sweep_busy,

  output logic                                  req_valid,
  output logic                                  req_last,
  output logic [BANK_WIDTH+TOUCH_ROW_WIDTH-1:0] req_row,
  output logic [MASK_WIDTH-1:0]                 req_data,
  input  logic                                  req_take,
  input  logic                                  last_sent
);

  localparam int DRAIN_WIDTH = BANK_WIDTH + TOUCH_ROW_WIDTH;

  // ==========================================================================
  // Touch sets
  // ==========================================================================
  // Lanes of one bank in one group share one node, so the bank's node is the
  // OR of its lanes' nodes.

  logic [BANKS-1:0]      set_here;
  logic [NODE_WIDTH-1:0] set_bank_node [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      set_here[b]      = 1'b0;
      set_bank_node[b] = '0;
      for (int k = 0; k < ISSUE_WIDTH; k++) begin
        if (set_valid[k] && node_bank(set_node[k*NODE_WIDTH +: NODE_WIDTH]) == BANK_WIDTH'(b)) begin
          set_here[b]      = 1'b1;
          set_bank_node[b] = set_bank_node[b] | set_node[k*NODE_WIDTH +: NODE_WIDTH];
        end
      end
    end
  end

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  logic [TOUCH_ROW_WIDTH-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_row  <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= ~&sweep_row;
      sweep_row  <= sweep_row + 1'b1;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  // Each row is read, offered to the memory port while the macro holds its
  // output, and cleared in the cycle after it is taken.

  logic                   drain_busy;
  logic                   drain_wait;
  logic [BANKS-1:0]       read_enable;
  logic                   offer_valid;
  logic [DRAIN_WIDTH-1:0] drain_row;
  logic [DRAIN_WIDTH-1:0] next_row;
  logic                   row_taken;
  logic                   drain_first;

  assign next_row    = drain_row + 1'b1;
  assign row_taken   = offer_valid & req_take;
  assign drain_first = drain_wait & pipeline_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy  <= 1'b0;
      drain_wait  <= 1'b0;
      read_enable <= '0;
      offer_valid <= 1'b0;
      drain_row   <= '0;
    end else begin
      if (drain_start) begin
        drain_busy <= 1'b1;
        drain_wait <= 1'b1;
      end else if (drain_first) begin
        drain_wait <= 1'b0;
      end else if (last_sent) begin
        drain_busy <= 1'b0;
      end

      for (int b = 0; b < BANKS; b++) begin
        read_enable[b] <= (drain_first & (drain_row[DRAIN_WIDTH-1 -: BANK_WIDTH] == BANK_WIDTH'(b)))
                        | (row_taken & ~req_last & (next_row[DRAIN_WIDTH-1 -: BANK_WIDTH] == BANK_WIDTH'(b)));
      end

      if (|read_enable) begin
        offer_valid <= 1'b1;
      end else if (row_taken) begin
        offer_valid <= 1'b0;
      end

      if (row_taken) begin
        drain_row <= next_row;
      end
    end
  end

  assign busy      = sweep_busy | drain_busy;
  assign req_valid = offer_valid;
  assign req_last  = &drain_row;
  assign req_row   = drain_row;

  // ==========================================================================
  // Write registers
  // ==========================================================================
  // A write either sets one bit of a row or clears the whole row (sweep and
  // drain). The three sources never meet in one cycle.

  logic [BANKS-1:0]           write_enable;
  logic [BANKS-1:0]           write_clear;
  logic [TOUCH_ROW_WIDTH-1:0] write_row    [BANKS];
  logic [5:0]                 write_column [BANKS];
  logic [BANKS-1:0]           drain_clear;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_clear[b] = row_taken & (drain_row[DRAIN_WIDTH-1 -: BANK_WIDTH] == BANK_WIDTH'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= {BANKS{sweep_busy}} | drain_clear | set_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      write_clear[b]  <= sweep_busy | drain_clear[b];
      write_column[b] <= touch_column(set_bank_node[b]);
      if (sweep_busy) begin
        write_row[b] <= sweep_row;
      end else if (drain_clear[b]) begin
        write_row[b] <= drain_row[TOUCH_ROW_WIDTH-1:0];
      end else begin
        write_row[b] <= touch_row(set_bank_node[b]);
      end
    end
  end

  // ==========================================================================
  // Touch banks
  // ==========================================================================

  logic [MASK_WIDTH-1:0] write_mask [BANKS];
  logic [MASK_WIDTH-1:0] write_data [BANKS];
  logic [MASK_WIDTH-1:0] bank_data  [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_mask[b] = write_clear[b] ? '1 : (MASK_WIDTH'(1) << write_column[b]);
      write_data[b] = {MASK_WIDTH{~write_clear[b]}};
    end
  end

  svw_touch_ram u_touch_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_row     (drain_row[TOUCH_ROW_WIDTH-1:0]),
    .read_data    (bank_data[0]),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_mask   (write_mask[0]),
    .write_data   (write_data[0])
  );

  svw_touch_ram u_touch_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_row     (drain_row[TOUCH_ROW_WIDTH-1:0]),
    .read_data    (bank_data[1]),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_mask   (write_mask[1]),
    .write_data   (write_data[1])
  );

  svw_touch_ram u_touch_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_row     (drain_row[TOUCH_ROW_WIDTH-1:0]),
    .read_data    (bank_data[2]),
    .write_enable (write_enable[2]),
    .write_row    (write_row[2]),
    .write_mask   (write_mask[2]),
    .write_data   (write_data[2])
  );

  svw_touch_ram u_touch_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_row     (drain_row[TOUCH_ROW_WIDTH-1:0]),
    .read_data    (bank_data[3]),
    .write_enable (write_enable[3]),
    .write_row    (write_row[3]),
    .write_mask   (write_mask[3]),
    .write_data   (write_data[3])
  );

  assign req_data = bank_data[drain_row[DRAIN_WIDTH-1 -: BANK_WIDTH]];

endmodule
