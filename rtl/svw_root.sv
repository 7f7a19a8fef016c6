// ============================================================================
// svw_root.sv  Root occupancy masks of the eight volumes
// ============================================================================

module svw_root
  import svw_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   write_en,
  input  logic [VOLUME_WIDTH-1:0]                write_volume,
  input  logic [MASK_WIDTH-1:0]                  write_mask,

  input  logic [ISSUE_WIDTH*VOLUME_WIDTH-1:0]    read_volume,
  input  logic [ISSUE_WIDTH*BIT_INDEX_WIDTH-1:0] read_index,
  output logic [ISSUE_WIDTH-1:0]                 read_bit
);

  localparam int VOLUMES = 1 << VOLUME_WIDTH;

  // ==========================================================================
  // Mask registers
  // ==========================================================================
  // Each volume is clocked only on its own write and during reset, which
  // clears it.

  logic [MASK_WIDTH-1:0] mask       [VOLUMES];
  logic [VOLUMES-1:0]    mask_load;
  logic [VOLUMES-1:0]    mask_clock;

  always_comb begin
    for (int v = 0; v < VOLUMES; v++) begin
      mask_load[v] = rst | (write_en & (write_volume == VOLUME_WIDTH'(v)));
    end
  end

  for (genvar v = 0; v < VOLUMES; v++) begin : g_volume
    svw_clock_gate u_gate_mask (
      .clk       (clk),
      .enable    (mask_load[v]),
      .scan_en   (scan_en),
      .gated_clk (mask_clock[v])
    );

    logic [MASK_WIDTH-1:0] hold;

    always_ff @(posedge mask_clock[v]) begin
      hold <= write_mask & {MASK_WIDTH{~rst}};
    end

    assign mask[v] = hold;
  end

  // ==========================================================================
  // Bit select
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      read_bit[k] = mask[read_volume[k*VOLUME_WIDTH +: VOLUME_WIDTH]][read_index[k*BIT_INDEX_WIDTH +: BIT_INDEX_WIDTH]];
    end
  end

endmodule
