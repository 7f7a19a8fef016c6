// ============================================================================
// svw_l1.sv  Level-1 table banks and child bit select
// ============================================================================

module svw_l1
  import svw_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic [BANKS-1:0]                       bank_en,
  input  logic [BANKS*L1_ROW_WIDTH-1:0]          bank_row,
  input  logic [BANKS-1:0]                       bank_we,
  input  logic [MASK_WIDTH-1:0]                  bank_wdata,

  input  logic [ISSUE_WIDTH-1:0]                 slot_valid,
  input  logic [ISSUE_WIDTH*BANK_WIDTH-1:0]      slot_bank,
  input  logic [ISSUE_WIDTH*BIT_INDEX_WIDTH-1:0] slot_child_index,

  output logic [ISSUE_WIDTH-1:0]                 slot_child_bit
);

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic [BANKS-1:0]        macro_enable;
  logic [BANKS-1:0]        macro_write;
  logic [L1_ROW_WIDTH-1:0] macro_row [BANKS];
  logic [MASK_WIDTH-1:0]   macro_write_data;
  logic                    write_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= '0;
      macro_write  <= '0;
    end else begin
      macro_enable <= bank_en;
      macro_write  <= bank_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      macro_row[b] <= bank_row[b*L1_ROW_WIDTH +: L1_ROW_WIDTH];
    end
  end

  svw_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (|bank_we),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    macro_write_data <= bank_wdata;
  end

  // ==========================================================================
  // Level-1 banks
  // ==========================================================================

  logic [MASK_WIDTH-1:0] bank_word [BANKS];

  svw_l1_ram u_l1_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_row[0]),
    .write_data (macro_write_data),
    .read_data  (bank_word[0])
  );

  svw_l1_ram u_l1_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_row[1]),
    .write_data (macro_write_data),
    .read_data  (bank_word[1])
  );

  svw_l1_ram u_l1_bank2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_row[2]),
    .write_data (macro_write_data),
    .read_data  (bank_word[2])
  );

  svw_l1_ram u_l1_bank3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_row[3]),
    .write_data (macro_write_data),
    .read_data  (bank_word[3])
  );

  // ==========================================================================
  // Slot pipeline to the read data
  // ==========================================================================

  logic                       slot_clock;
  logic                       access_clock;
  logic                       slot_active;
  logic [BANK_WIDTH-1:0]      issue_bank   [ISSUE_WIDTH];
  logic [BIT_INDEX_WIDTH-1:0] issue_index  [ISSUE_WIDTH];
  logic [BANK_WIDTH-1:0]      access_bank  [ISSUE_WIDTH];
  logic [BIT_INDEX_WIDTH-1:0] access_index [ISSUE_WIDTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
    end else begin
      slot_active <= |slot_valid;
    end
  end

  svw_clock_gate u_gate_slot (
    .clk       (clk),
    .enable    (|slot_valid),
    .scan_en   (scan_en),
    .gated_clk (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      issue_bank[k]  <= slot_bank[k*BANK_WIDTH +: BANK_WIDTH];
      issue_index[k] <= slot_child_index[k*BIT_INDEX_WIDTH +: BIT_INDEX_WIDTH];
    end
  end

  svw_clock_gate u_gate_access (
    .clk       (clk),
    .enable    (slot_active),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock) begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      access_bank[k]  <= issue_bank[k];
      access_index[k] <= issue_index[k];
    end
  end

  // ==========================================================================
  // Child bit select
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      slot_child_bit[k] <= bank_word[access_bank[k]][access_index[k]];
    end
  end

endmodule
