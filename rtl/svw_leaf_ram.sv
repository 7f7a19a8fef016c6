// ============================================================================
// svw_leaf_ram.sv  Leaf cache bank, 256 words of 101 bits
// ============================================================================

module svw_leaf_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [100:0] write_data,
  output logic [100:0] read_data
);

  // Bits 127:101 of the macro word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({27'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[100:0];

endmodule
