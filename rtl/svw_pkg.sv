// ============================================================================
// svw_pkg.sv  Shared parameters and address field functions
// ============================================================================

package svw_pkg;

  // --------------------------------------------------------------------------
  // Parameters
  // --------------------------------------------------------------------------
  localparam int ISSUE_WIDTH   = 4;
  localparam int GRANT_WINDOW  = 2;
  localparam int LATENCY       = 12;
  localparam int LANES         = 8;
  localparam int PENDING_FILLS = 8;
  localparam int FILL_SLOTS    = 4;
  localparam int FRESH_WAIT    = 64;
  localparam int SWEEP_CYCLES  = 128;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int VOLUME_WIDTH     = 3;
  localparam int COORD_WIDTH      = 16;
  localparam int NODE_WIDTH       = 15;
  localparam int L1_INDEX_WIDTH   = 9;
  localparam int L1_ROW_WIDTH     = 7;
  localparam int LEAF_ROW_WIDTH   = 8;
  localparam int LEAF_TAG_WIDTH   = 5;
  localparam int BIT_INDEX_WIDTH  = 6;
  localparam int BANK_WIDTH       = 2;
  localparam int BANKS            = 4;
  localparam int LEAF_WORD_WIDTH  = 101;
  localparam int MASK_WIDTH       = 64;
  localparam int BRICK_WIDTH      = 32;
  localparam int SKIP_WIDTH       = 16;
  localparam int TAG_WIDTH        = 3;
  localparam int TOUCH_ROW_WIDTH  = 7;

  // --------------------------------------------------------------------------
  // Result levels
  // --------------------------------------------------------------------------
  localparam logic [1:0] LEVEL_BRICK = 2'd0;
  localparam logic [1:0] LEVEL_LEAF  = 2'd1;
  localparam logic [1:0] LEVEL_NODE  = 2'd2;
  localparam logic [1:0] LEVEL_ROOT  = 2'd3;

  // --------------------------------------------------------------------------
  // Configuration opcodes
  // --------------------------------------------------------------------------
  localparam logic [1:0] OP_ROOT_WRITE = 2'd0;
  localparam logic [1:0] OP_L1_WRITE   = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;
  localparam logic [1:0] OP_DRAIN      = 2'd3;

  // --------------------------------------------------------------------------
  // Lane step payload
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [VOLUME_WIDTH-1:0] volume;
    logic [COORD_WIDTH-1:0]  pos_x;
    logic [COORD_WIDTH-1:0]  pos_y;
    logic [COORD_WIDTH-1:0]  pos_z;
    logic [COORD_WIDTH-1:0]  rdir_x;
    logic [COORD_WIDTH-1:0]  rdir_y;
    logic [COORD_WIDTH-1:0]  rdir_z;
  } lane_step_t;

  // --------------------------------------------------------------------------
  // Fields of a lane step
  // --------------------------------------------------------------------------
  // Every field function reads a few bits of its arguments
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] root_index(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {x[15:14], y[15:14], z[15:14]};
  endfunction

  function automatic logic [8:0] l1_index(input logic [2:0] volume, input logic [15:0] x, input logic [15:0] y,
                                          input logic [15:0] z);
    return {volume, x[15:14], y[15:14], z[15:14]};
  endfunction

  function automatic logic [1:0] l1_bank(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {x[14] ^ z[14], y[14] ^ z[14]};
  endfunction

  function automatic logic [6:0] l1_row(input logic [2:0] volume, input logic [15:0] x, input logic [15:0] y,
                                        input logic [15:0] z);
    return {volume, x[15], y[15], z[15], z[14]};
  endfunction

  function automatic logic [5:0] child_index(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {x[13:12], y[13:12], z[13:12]};
  endfunction

  function automatic logic [14:0] leaf_node(input logic [2:0] volume, input logic [15:0] x, input logic [15:0] y,
                                            input logic [15:0] z);
    return {volume, x[15:12], y[15:12], z[15:12]};
  endfunction

  function automatic logic [1:0] leaf_bank(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {x[12] ^ z[12], y[12] ^ z[12]};
  endfunction

  function automatic logic [7:0] leaf_row(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {x[14:13], y[14:13], z[15:12]};
  endfunction

  function automatic logic [4:0] leaf_tag(input logic [2:0] volume, input logic [15:0] x, input logic [15:0] y);
    return {volume, x[15], y[15]};
  endfunction

  function automatic logic [5:0] brick_index(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {x[11:10], y[11:10], z[11:10]};
  endfunction

  // --------------------------------------------------------------------------
  // Fields of a leaf node ID {volume, x[15:12], y[15:12], z[15:12]}
  // --------------------------------------------------------------------------
  function automatic logic [1:0] node_bank(input logic [14:0] node);
    return {node[8] ^ node[0], node[4] ^ node[0]};
  endfunction

  function automatic logic [7:0] node_row(input logic [14:0] node);
    return {node[10:9], node[6:5], node[3:0]};
  endfunction

  function automatic logic [4:0] node_tag(input logic [14:0] node);
    return {node[14:12], node[11], node[7]};
  endfunction

  // --------------------------------------------------------------------------
  // Fields of a level-1 node index {volume, x[15:14], y[15:14], z[15:14]}
  // --------------------------------------------------------------------------
  function automatic logic [1:0] index_bank(input logic [8:0] index);
    return {index[4] ^ index[0], index[2] ^ index[0]};
  endfunction

  function automatic logic [6:0] index_row(input logic [8:0] index);
    return {index[8:6], index[5], index[3], index[1], index[0]};
  endfunction

  // Touch row {tag, row}[12:6] and column {tag, row}[5:0]
  function automatic logic [6:0] touch_row(input logic [14:0] node);
    return {node[14:12], node[11], node[7], node[10:9]};
  endfunction

  function automatic logic [5:0] touch_column(input logic [14:0] node);
    return {node[6:5], node[3:0]};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Odd-even merge sort of eight bits. Bit j-1 of the result is set when at
  // least j input bits are set.
  function automatic logic [LANES-1:0] at_least(input logic [LANES-1:0] bits);
    logic [LANES-1:0] sorted;
    sorted = bits;
    {sorted[0], sorted[1]} = {sorted[0] | sorted[1], sorted[0] & sorted[1]};
    {sorted[2], sorted[3]} = {sorted[2] | sorted[3], sorted[2] & sorted[3]};
    {sorted[4], sorted[5]} = {sorted[4] | sorted[5], sorted[4] & sorted[5]};
    {sorted[6], sorted[7]} = {sorted[6] | sorted[7], sorted[6] & sorted[7]};
    {sorted[0], sorted[2]} = {sorted[0] | sorted[2], sorted[0] & sorted[2]};
    {sorted[1], sorted[3]} = {sorted[1] | sorted[3], sorted[1] & sorted[3]};
    {sorted[4], sorted[6]} = {sorted[4] | sorted[6], sorted[4] & sorted[6]};
    {sorted[5], sorted[7]} = {sorted[5] | sorted[7], sorted[5] & sorted[7]};
    {sorted[1], sorted[2]} = {sorted[1] | sorted[2], sorted[1] & sorted[2]};
    {sorted[5], sorted[6]} = {sorted[5] | sorted[6], sorted[5] & sorted[6]};
    {sorted[0], sorted[4]} = {sorted[0] | sorted[4], sorted[0] & sorted[4]};
    {sorted[1], sorted[5]} = {sorted[1] | sorted[5], sorted[1] & sorted[5]};
    {sorted[2], sorted[6]} = {sorted[2] | sorted[6], sorted[2] & sorted[6]};
    {sorted[3], sorted[7]} = {sorted[3] | sorted[7], sorted[3] & sorted[7]};
    {sorted[2], sorted[4]} = {sorted[2] | sorted[4], sorted[2] & sorted[4]};
    {sorted[3], sorted[5]} = {sorted[3] | sorted[5], sorted[3] & sorted[5]};
    {sorted[1], sorted[2]} = {sorted[1] | sorted[2], sorted[1] & sorted[2]};
    {sorted[3], sorted[4]} = {sorted[3] | sorted[4], sorted[3] & sorted[4]};
    {sorted[5], sorted[6]} = {sorted[5] | sorted[6], sorted[5] & sorted[6]};
    return sorted;
  endfunction

endpackage
