// ============================================================================
// svw_tb_pkg.sv  Testbench constants, field decode and lane reference
// ============================================================================
`timescale 1ns/1ps

package svw_tb_pkg;

  // ==========================================================================
  // Specification parameters
  // ==========================================================================
  localparam int LANES         = 8;
  localparam int ISSUE_WIDTH   = 4;
  localparam int GRANT_WINDOW  = 2;
  localparam int LATENCY       = 12;
  localparam int PENDING_FILLS = 8;
  localparam int FILL_SLOTS    = 4;
  localparam int FRESH_WAIT    = 64;
  localparam int RESET_CYCLES  = 8;
  localparam int SWEEP_CYCLES  = 128;
  localparam int PENDING_LIMIT = (GRANT_WINDOW + 1) * ISSUE_WIDTH - 8;
  localparam int TOUCH_ROWS    = 512;
  localparam int NODES         = 32768;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================
  localparam int MAX_BEATS     = 16384;

  // lane classes
  localparam int CLASS_ROOT    = 0;
  localparam int CLASS_ABSENT  = 1;
  localparam int CLASS_LEAF    = 2;
  localparam int CLASS_UNKNOWN = 3;

  // scoreboard check groups
  localparam int CHECK_RESULT  = 0;
  localparam int CHECK_LATENCY = 1;
  localparam int CHECK_GRANT   = 2;
  localparam int CHECK_READY   = 3;
  localparam int CHECK_TOUCH   = 4;
  localparam int CHECK_REQUEST = 5;
  localparam int CHECK_BENCH   = 6;
  localparam int CHECK_GROUPS  = 7;

  // fabric check groups
  localparam int PORT_CREDIT   = 0;
  localparam int PORT_REQUEST  = 1;
  localparam int PORT_TOUCH    = 2;

  // configuration opcodes
  localparam int OP_ROOT       = 0;
  localparam int OP_LEVEL1     = 1;
  localparam int OP_INVALIDATE = 2;
  localparam int OP_DRAIN      = 3;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic [2:0]  volume;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [15:0] dx;
    logic [15:0] dy;
    logic [15:0] dz;
  } step_t;

  typedef struct packed {
    logic         configuration;
    logic [7:0]   active;
    logic [23:0]  volume;
    logic [127:0] pos_x;
    logic [127:0] pos_y;
    logic [127:0] pos_z;
    logic [127:0] rdir_x;
    logic [127:0] rdir_y;
    logic [127:0] rdir_z;
  } beat_t;

  typedef logic [15:0][14:0] node_set_t;

  typedef struct packed {
    logic        resident;
    logic        retry;
    logic [1:0]  level;
    logic [31:0] brick;
    logic [15:0] skip;
  } result_t;

  // ==========================================================================
  // Lane packing
  // ==========================================================================
  // Package functions are kept out of line, because inlining them at every
  // call site of the tests makes the Verilator build several times larger.
  // Lane fields go through plain vectors, because some simulators reject a
  // variable part-select of a structure member.
  function automatic step_t lane_step(beat_t beat, int lane);
    /*verilator no_inline_task*/
    step_t        step;
    logic [23:0]  volume;
    logic [127:0] field;
    volume      = beat.volume;
    step.volume = volume[lane*3 +: 3];
    field       = beat.pos_x;
    step.x      = field[lane*16 +: 16];
    field       = beat.pos_y;
    step.y      = field[lane*16 +: 16];
    field       = beat.pos_z;
    step.z      = field[lane*16 +: 16];
    field       = beat.rdir_x;
    step.dx     = field[lane*16 +: 16];
    field       = beat.rdir_y;
    step.dy     = field[lane*16 +: 16];
    field       = beat.rdir_z;
    step.dz     = field[lane*16 +: 16];
    return step;
  endfunction

  function automatic beat_t put_step(beat_t beat, int lane, step_t step);
    /*verilator no_inline_task*/
    beat_t        result;
    logic [7:0]   active;
    logic [23:0]  volume;
    logic [127:0] field;
    result               = beat;
    active               = beat.active;
    active[lane]         = 1'b1;
    result.active        = active;
    volume               = beat.volume;
    volume[lane*3 +: 3]  = step.volume;
    result.volume        = volume;
    field                = beat.pos_x;
    field[lane*16 +: 16] = step.x;
    result.pos_x         = field;
    field                = beat.pos_y;
    field[lane*16 +: 16] = step.y;
    result.pos_y         = field;
    field                = beat.pos_z;
    field[lane*16 +: 16] = step.z;
    result.pos_z         = field;
    field                = beat.rdir_x;
    field[lane*16 +: 16] = step.dx;
    result.rdir_x        = field;
    field                = beat.rdir_y;
    field[lane*16 +: 16] = step.dy;
    result.rdir_y        = field;
    field                = beat.rdir_z;
    field[lane*16 +: 16] = step.dz;
    result.rdir_z        = field;
    return result;
  endfunction

  // ==========================================================================
  // Hierarchy addressing
  // ==========================================================================
  function automatic logic [5:0] root_bit(step_t step);
    /*verilator no_inline_task*/
    return {step.x[15:14], step.y[15:14], step.z[15:14]};
  endfunction

  function automatic logic [8:0] level1_index(step_t step);
    /*verilator no_inline_task*/
    return {step.volume, step.x[15:14], step.y[15:14], step.z[15:14]};
  endfunction

  function automatic logic [1:0] level1_bank(step_t step);
    /*verilator no_inline_task*/
    return {step.x[14] ^ step.z[14], step.y[14] ^ step.z[14]};
  endfunction

  function automatic logic [6:0] level1_row(step_t step);
    /*verilator no_inline_task*/
    return {step.volume, step.x[15], step.y[15], step.z[15], step.z[14]};
  endfunction

  function automatic logic [5:0] child_bit(step_t step);
    /*verilator no_inline_task*/
    return {step.x[13:12], step.y[13:12], step.z[13:12]};
  endfunction

  function automatic logic [14:0] leaf_node(step_t step);
    /*verilator no_inline_task*/
    return {step.volume, step.x[15:12], step.y[15:12], step.z[15:12]};
  endfunction

  function automatic logic [5:0] brick_bit(step_t step);
    /*verilator no_inline_task*/
    return {step.x[11:10], step.y[11:10], step.z[11:10]};
  endfunction

  // node ID layout is {volume, x[15:12], y[15:12], z[15:12]}
  function automatic logic [1:0] node_bank(logic [14:0] node);
    /*verilator no_inline_task*/
    return {node[8] ^ node[0], node[4] ^ node[0]};
  endfunction

  function automatic logic [7:0] node_row(logic [14:0] node);
    /*verilator no_inline_task*/
    return {node[10:9], node[6:5], node[3:0]};
  endfunction

  function automatic logic [4:0] node_tag(logic [14:0] node);
    /*verilator no_inline_task*/
    return {node[14:12], node[11], node[7]};
  endfunction

  function automatic logic [14:0] node_of(logic [1:0] bank, logic [7:0] row, logic [4:0] tag);
    /*verilator no_inline_task*/
    logic [3:0] x;
    logic [3:0] y;
    x = {tag[1], row[7:6], bank[1] ^ row[0]};
    y = {tag[0], row[5:4], bank[0] ^ row[0]};
    return {tag[4:2], x, y, row[3:0]};
  endfunction

  // touch row {bank, {tag, row}[12:6]} and column {tag, row}[5:0]
  function automatic logic [8:0] touch_row(logic [14:0] node);
    /*verilator no_inline_task*/
    logic [12:0] tag_row;
    tag_row = {node_tag(node), node_row(node)};
    return {node_bank(node), tag_row[12:6]};
  endfunction

  function automatic logic [5:0] touch_column(logic [14:0] node);
    /*verilator no_inline_task*/
    return node_row(node) & 8'h3f;
  endfunction

  // ==========================================================================
  // Lane reference
  // ==========================================================================
  function automatic longint unsigned axis_term(logic [15:0] position, logic [15:0] rdir, int size);
    /*verilator no_inline_task*/
    longint unsigned offset;
    longint unsigned distance;
    longint unsigned magnitude;
    offset = longint'(position) % longint'(size);
    if (rdir[15])
      distance = offset + 1;
    else
      distance = longint'(size) - offset;
    magnitude = rdir[15] ? (65536 - longint'(rdir)) : longint'(rdir);
    return (distance * magnitude + 255) / 256;
  endfunction

  function automatic logic [15:0] skip_distance(step_t step, int level);
    /*verilator no_inline_task*/
    int size;
    longint unsigned best;
    size = (level == 3) ? 16384 : (level == 2) ? 4096 : 1024;
    best = 65535;
    if (step.dx != 0 && axis_term(step.x, step.dx, size) < best)
      best = axis_term(step.x, step.dx, size);
    if (step.dy != 0 && axis_term(step.y, step.dy, size) < best)
      best = axis_term(step.y, step.dy, size);
    if (step.dz != 0 && axis_term(step.z, step.dz, size) < best)
      best = axis_term(step.z, step.dz, size);
    return best[15:0];
  endfunction

  function automatic int popcount64(logic [63:0] value);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += value[i];
    return count;
  endfunction

  // result of a lane that hits its leaf word
  function automatic result_t hit_result(step_t step, logic [95:0] word);
    /*verilator no_inline_task*/
    result_t result;
    logic [63:0] mask;
    logic [63:0] below;
    int          index;
    result = '0;
    mask   = word[63:0];
    index  = brick_bit(step);
    below  = (64'd1 << index) - 64'd1;
    if (mask[index]) begin
      result.resident = 1'b1;
      result.brick    = word[95:64] + 32'(popcount64(mask & below));
    end else begin
      result.level    = 2'd1;
      result.skip     = skip_distance(step, 1);
    end
    return result;
  endfunction

  function automatic result_t empty_result(step_t step, int level);
    /*verilator no_inline_task*/
    result_t result;
    result       = '0;
    result.level = 2'(level);
    result.skip  = skip_distance(step, level);
    return result;
  endfunction

  // ==========================================================================
  // Hashing
  // ==========================================================================
  function automatic logic [63:0] mix64(logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // ==========================================================================
  // Random fields from a seed
  // ==========================================================================
  function automatic logic [127:0] expand128(logic [63:0] seed);
    /*verilator no_inline_task*/
    return {mix64(seed), mix64(~seed)};
  endfunction

  function automatic beat_t junk_beat(logic [63:0] seed);
    /*verilator no_inline_task*/
    beat_t beat;
    logic [127:0] volume_bits;
    beat.configuration = 1'b0;
    beat.active        = '0;
    volume_bits        = expand128(seed ^ 64'h11);
    beat.volume        = volume_bits[23:0];
    beat.pos_x         = expand128(seed ^ 64'h22);
    beat.pos_y         = expand128(seed ^ 64'h33);
    beat.pos_z         = expand128(seed ^ 64'h44);
    beat.rdir_x        = expand128(seed ^ 64'h55);
    beat.rdir_y        = expand128(seed ^ 64'h66);
    beat.rdir_z        = expand128(seed ^ 64'h77);
    return beat;
  endfunction

  function automatic beat_t config_packet(int opcode, logic [63:0] value, logic [8:0] index, logic [63:0] seed);
    /*verilator no_inline_task*/
    beat_t        beat;
    logic [127:0] field;
    beat               = junk_beat(seed);
    beat.configuration = 1'b1;
    beat.active        = {seed[7:2], 2'(opcode)};
    field              = beat.pos_x;
    field[63:0]        = value;
    beat.pos_x         = field;
    field              = beat.pos_y;
    field[8:0]         = index;
    beat.pos_y         = field;
    return beat;
  endfunction

  // nonzero magnitude 64 to 12000 with a random sign, or 0
  function automatic logic [15:0] random_direction(logic [31:0] random, int zero_percent);
    /*verilator no_inline_task*/
    int magnitude;
    if (int'(random[6:0] % 100) < zero_percent)
      return 16'd0;
    magnitude = 64 + int'(random[30:8] % 11937);
    return random[31] ? 16'(-magnitude) : 16'(magnitude);
  endfunction

  function automatic step_t node_step(int node, int zero_percent, logic [63:0] seed);
    /*verilator no_inline_task*/
    step_t       step;
    logic [14:0] id;
    logic [63:0] offsets;
    logic [63:0] directions;
    logic [63:0] third;
    id          = 15'(node);
    offsets     = mix64(seed);
    directions  = mix64(~seed);
    step.volume = id[14:12];
    step.x      = {id[11:8], offsets[11:0]};
    step.y      = {id[7:4], offsets[27:16]};
    step.z      = {id[3:0], offsets[43:32]};
    step.dx     = random_direction(directions[31:0], zero_percent);
    step.dy     = random_direction({directions[47:32], directions[63:48]}, zero_percent);
    third       = mix64(directions);
    step.dz     = random_direction(third[31:0], zero_percent);
    return step;
  endfunction

endpackage
