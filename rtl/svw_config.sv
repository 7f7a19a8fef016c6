// ============================================================================
// svw_config.sv  Configuration packet execute and level-1 write merge
// ============================================================================

module svw_config
  import svw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              exec,
  input  logic                              from_old,
  input  logic [1:0]                        opcode,
  input  logic [MASK_WIDTH-1:0]             recent_mask,
  input  logic [L1_INDEX_WIDTH-1:0]         recent_index,
  input  logic [MASK_WIDTH-1:0]             aged_mask,
  input  logic [L1_INDEX_WIDTH-1:0]         aged_index,

  input  logic [BANKS-1:0]                  l1_read_en,
  input  logic [BANKS*L1_ROW_WIDTH-1:0]     l1_read_row,

  output logic                              root_write,
  output logic [VOLUME_WIDTH-1:0]           root_volume,
  output logic [MASK_WIDTH-1:0]             root_mask,

  output logic [BANKS-1:0]                  l1_bank_en,
  output logic [BANKS*L1_ROW_WIDTH-1:0]     l1_bank_row,
  output logic [BANKS-1:0]                  l1_bank_we,
  output logic [MASK_WIDTH-1:0]             l1_bank_wdata,

  output logic                              invalidate,
  output logic                              drain_start
);

  // ==========================================================================
  // Execute register
  // ==========================================================================
  // The packet fields stay in the issue window for one more cycle, so only
  // the decision is registered here.

  logic       execute;
  logic       execute_old;
  logic [1:0] execute_opcode;

  always_ff @(posedge clk) begin
    if (rst) begin
      execute <= 1'b0;
    end else begin
      execute <= exec;
    end
  end

  always_ff @(posedge clk) begin
    execute_old    <= from_old;
    execute_opcode <= opcode;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [MASK_WIDTH-1:0]     mask;
  logic [L1_INDEX_WIDTH-1:0] index;
  logic                      l1_write;
  logic [BANK_WIDTH-1:0]     write_bank;

  assign mask        = execute_old ? aged_mask : recent_mask;
  assign index       = execute_old ? aged_index : recent_index;
  assign root_write  = execute & (execute_opcode == OP_ROOT_WRITE);
  assign l1_write    = execute & (execute_opcode == OP_L1_WRITE);
  assign invalidate  = execute & (execute_opcode == OP_INVALIDATE);
  assign drain_start = execute & (execute_opcode == OP_DRAIN);
  assign root_volume = index[VOLUME_WIDTH-1:0];
  assign root_mask   = mask;
  assign write_bank  = index_bank(index);

  // ==========================================================================
  // Level-1 bank port
  // ==========================================================================
  // No lane is granted in an execute cycle, so the write never meets a read.

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      l1_bank_we[b]                              = l1_write & (write_bank == BANK_WIDTH'(b));
      l1_bank_en[b]                              = l1_read_en[b] | l1_bank_we[b];
      l1_bank_row[b*L1_ROW_WIDTH +: L1_ROW_WIDTH] = l1_bank_we[b] ? index_row(index)
                                                                 : l1_read_row[b*L1_ROW_WIDTH +: L1_ROW_WIDTH];
    end
  end

  assign l1_bank_wdata = mask;

endmodule
