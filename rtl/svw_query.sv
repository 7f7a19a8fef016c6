// ============================================================================
// svw_query.sv  Issue window, bank arbiter and issue crossbar
// ============================================================================

module svw_query
  import svw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                q_valid,
  output logic                                q_ready,
  input  logic                                q_config,
  input  logic [LANES-1:0]                    q_active,
  input  logic [LANES*VOLUME_WIDTH-1:0]       q_volume,
  input  logic [LANES*COORD_WIDTH-1:0]        q_pos_x,
  input  logic [LANES*COORD_WIDTH-1:0]        q_pos_y,
  input  logic [LANES*COORD_WIDTH-1:0]        q_pos_z,
  input  logic [LANES*COORD_WIDTH-1:0]        q_rdir_x,
  input  logic [LANES*COORD_WIDTH-1:0]        q_rdir_y,
  input  logic [LANES*COORD_WIDTH-1:0]        q_rdir_z,

  input  logic                                fill_stall,
  input  logic                                touch_busy,
  input  logic                                drain_start,

  output logic                                config_exec,
  output logic                                config_from_old,
  output logic [1:0]                          config_opcode,
  output logic [MASK_WIDTH-1:0]               config_recent_mask,
  output logic [L1_INDEX_WIDTH-1:0]           config_recent_index,
  output logic [MASK_WIDTH-1:0]               config_aged_mask,
  output logic [L1_INDEX_WIDTH-1:0]           config_aged_index,

  output logic [ISSUE_WIDTH-1:0]              slot_valid,
  output logic [ISSUE_WIDTH*3-1:0]            slot_lane,
  output logic [ISSUE_WIDTH-1:0]              slot_late,
  output lane_step_t [ISSUE_WIDTH-1:0]        slot_step,

  output logic [BANKS-1:0]                    l1_read_en,
  output logic [BANKS*L1_ROW_WIDTH-1:0]       l1_read_row,
  output logic [BANKS-1:0]                    leaf_look_en,
  output logic [BANKS*LEAF_ROW_WIDTH-1:0]     leaf_look_row,

  output logic                                beat_valid,
  output logic [LANES-1:0]                    beat_active,
  output logic                                window_busy
);

  localparam int REQUESTERS    = 2 * LANES;
  localparam int PAIRS         = LANES * (LANES - 1) / 2;
  localparam int PENDING_LIMIT = (GRANT_WINDOW + 1) * ISSUE_WIDTH - LANES;
  localparam int CONFIG_LANES  = MASK_WIDTH / COORD_WIDTH;

  function automatic int pair_index(input int low, input int high);
    return high * (high - 1) / 2 + low;
  endfunction

  // ==========================================================================
  // Port lanes
  // ==========================================================================

  lane_step_t [LANES-1:0] port_step;

  // Whole lanes in field order, because Icarus cannot write a member of an
  // element selected by a loop variable
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      port_step[n] = {q_volume[n*VOLUME_WIDTH +: VOLUME_WIDTH],
                      q_pos_x[n*COORD_WIDTH +: COORD_WIDTH],
                      q_pos_y[n*COORD_WIDTH +: COORD_WIDTH],
                      q_pos_z[n*COORD_WIDTH +: COORD_WIDTH],
                      q_rdir_x[n*COORD_WIDTH +: COORD_WIDTH],
                      q_rdir_y[n*COORD_WIDTH +: COORD_WIDTH],
                      q_rdir_z[n*COORD_WIDTH +: COORD_WIDTH]};
    end
  end

  logic accept;

  assign accept = q_valid & q_ready;

  // ==========================================================================
  // Window state
  // ==========================================================================
  // The window is a shift of three beats. Age 0 and age 1 are granted, and
  // age 2 feeds the issue crossbar for the grants that age 1 received.

  logic                   age0_query;
  logic                   age1_query;
  logic                   age2_query;
  logic                   age0_config;
  logic                   age1_config;
  logic [LANES-1:0]       age0_active;
  logic [LANES-1:0]       age1_active;
  logic [LANES-1:0]       age2_active;
  logic [LANES-1:0]       age0_pending;
  logic [LANES-1:0]       age1_pending;
  logic [LANES-1:0]       age0_excess;
  logic                   age0_over;
  lane_step_t [LANES-1:0] age0_step;
  lane_step_t [LANES-1:0] age1_step;
  lane_step_t [LANES-1:0] age2_step;
  logic [LANES-2:0]       pointer_reached;

  // ==========================================================================
  // Pair terms
  // ==========================================================================
  // Bank and node comparisons are made on the pins and stored with the beat,
  // so the grant cycle only combines stored bits.

  logic [BANK_WIDTH-1:0]     port_l1_bank   [LANES];
  logic [L1_INDEX_WIDTH-1:0] port_l1_node   [LANES];
  logic [BANK_WIDTH-1:0]     port_leaf_bank [LANES];
  logic [NODE_WIDTH-1:0]     port_leaf_node [LANES];
  logic [BANK_WIDTH-1:0]     held_l1_bank   [LANES];
  logic [L1_INDEX_WIDTH-1:0] held_l1_node   [LANES];
  logic [BANK_WIDTH-1:0]     held_leaf_bank [LANES];
  logic [NODE_WIDTH-1:0]     held_leaf_node [LANES];

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      port_l1_bank[n]   = l1_bank(port_step[n].pos_x, port_step[n].pos_y, port_step[n].pos_z);
      port_l1_node[n]   = l1_index(port_step[n].volume, port_step[n].pos_x, port_step[n].pos_y, port_step[n].pos_z);
      port_leaf_bank[n] = leaf_bank(port_step[n].pos_x, port_step[n].pos_y, port_step[n].pos_z);
      port_leaf_node[n] = leaf_node(port_step[n].volume, port_step[n].pos_x, port_step[n].pos_y, port_step[n].pos_z);
      held_l1_bank[n]   = l1_bank(age0_step[n].pos_x, age0_step[n].pos_y, age0_step[n].pos_z);
      held_l1_node[n]   = l1_index(age0_step[n].volume, age0_step[n].pos_x, age0_step[n].pos_y, age0_step[n].pos_z);
      held_leaf_bank[n] = leaf_bank(age0_step[n].pos_x, age0_step[n].pos_y, age0_step[n].pos_z);
      held_leaf_node[n] = leaf_node(age0_step[n].volume, age0_step[n].pos_x, age0_step[n].pos_y, age0_step[n].pos_z);
    end
  end

  // inside the arriving beat
  logic [PAIRS-1:0] port_same_l1;
  logic [PAIRS-1:0] port_clash_l1;
  logic [PAIRS-1:0] port_same_leaf;
  logic [PAIRS-1:0] port_clash_leaf;

  always_comb begin
    for (int high = 1; high < LANES; high++) begin
      for (int low = 0; low < high; low++) begin
        port_same_l1[pair_index(low, high)]    = port_l1_bank[low] == port_l1_bank[high];
        port_clash_l1[pair_index(low, high)]   = port_l1_bank[low] == port_l1_bank[high]
                                                 && port_l1_node[low] != port_l1_node[high];
        port_same_leaf[pair_index(low, high)]  = port_leaf_bank[low] == port_leaf_bank[high];
        port_clash_leaf[pair_index(low, high)] = port_leaf_bank[low] == port_leaf_bank[high]
                                                 && port_leaf_node[low] != port_leaf_node[high];
      end
    end
  end

  // held beat against the arriving beat
  logic [LANES-1:0][LANES-1:0] cross_same_l1_next;
  logic [LANES-1:0][LANES-1:0] cross_clash_l1_next;
  logic [LANES-1:0][LANES-1:0] cross_same_leaf_next;
  logic [LANES-1:0][LANES-1:0] cross_clash_leaf_next;

  for (genvar held = 0; held < LANES; held++) begin : g_cross_held
    for (genvar port = 0; port < LANES; port++) begin : g_cross_port
      assign cross_same_l1_next[held][port]    = held_l1_bank[held] == port_l1_bank[port];
      assign cross_clash_l1_next[held][port]   = held_l1_bank[held] == port_l1_bank[port]
                                                 && held_l1_node[held] != port_l1_node[port];
      assign cross_same_leaf_next[held][port]  = held_leaf_bank[held] == port_leaf_bank[port];
      assign cross_clash_leaf_next[held][port] = held_leaf_bank[held] == port_leaf_bank[port]
                                                 && held_leaf_node[held] != port_leaf_node[port];
    end
  end

  logic [PAIRS-1:0]            young_same_l1;
  logic [PAIRS-1:0]            young_clash_l1;
  logic [PAIRS-1:0]            young_same_leaf;
  logic [PAIRS-1:0]            young_clash_leaf;
  logic [PAIRS-1:0]            old_same_l1;
  logic [PAIRS-1:0]            old_clash_l1;
  logic [PAIRS-1:0]            old_same_leaf;
  logic [PAIRS-1:0]            old_clash_leaf;
  logic [LANES-1:0][LANES-1:0] cross_same_l1;
  logic [LANES-1:0][LANES-1:0] cross_clash_l1;
  logic [LANES-1:0][LANES-1:0] cross_same_leaf;
  logic [LANES-1:0][LANES-1:0] cross_clash_leaf;

  always_ff @(posedge clk) begin
    young_same_l1    <= port_same_l1;
    young_clash_l1   <= port_clash_l1;
    young_same_leaf  <= port_same_leaf;
    young_clash_leaf <= port_clash_leaf;
    old_same_l1      <= young_same_l1;
    old_clash_l1     <= young_clash_l1;
    old_same_leaf    <= young_same_leaf;
    old_clash_leaf   <= young_clash_leaf;
    cross_same_l1    <= cross_same_l1_next;
    cross_clash_l1   <= cross_clash_l1_next;
    cross_same_leaf  <= cross_same_leaf_next;
    cross_clash_leaf <= cross_clash_leaf_next;
  end

  // ==========================================================================
  // Requester matrices
  // ==========================================================================
  // Requesters 0 to 7 are the lanes of age 1 and 8 to 15 those of age 0.
  // Age 1 goes first, and inside a beat the order starts at the pointer.
  // Row r of ahead marks the requesters that come before requester r.
  // Matrix bits are set in generate loops, because Icarus cannot take a
  // variable index on both dimensions of a packed matrix.

  logic [REQUESTERS-1:0]                  request;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  ahead;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  same_l1;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  clash_l1;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  same_leaf;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  clash_leaf;
  logic [LANES-1:0][LANES-1:0]            lane_ahead;

  assign request = {age0_pending & {LANES{~age1_config}}, age1_pending};

  // The pointer is kept as a thermometer, bit k set when the pointer is at
  // most k, so every ordering term is one gate from the flops.
  logic [LANES-1:0] reached;

  assign reached = {1'b1, pointer_reached};

  for (genvar first = 0; first < LANES; first++) begin : g_lane_first
    for (genvar second = 0; second < LANES; second++) begin : g_lane_second
      if (first < second) begin : g_before
        assign lane_ahead[first][second] = reached[first] | ~reached[second];
      end else if (first > second) begin : g_after
        assign lane_ahead[first][second] = reached[first] & ~reached[second];
      end else begin : g_self
        assign lane_ahead[first][second] = 1'b0;
      end
    end
  end

  for (genvar p = 0; p < REQUESTERS; p++) begin : g_row
    for (genvar q = 0; q < REQUESTERS; q++) begin : g_column
      localparam int LOW  = (p < q ? p : q) % LANES;
      localparam int HIGH = (p < q ? q : p) % LANES;

      // same requester
      if (p == q) begin : g_self
        assign ahead[p][q]      = 1'b0;
        assign same_l1[p][q]    = 1'b0;
        assign clash_l1[p][q]   = 1'b0;
        assign same_leaf[p][q]  = 1'b0;
        assign clash_leaf[p][q] = 1'b0;

      // both of age 1
      end else if (p < LANES && q < LANES) begin : g_old
        assign ahead[p][q]      = lane_ahead[q][p];
        assign same_l1[p][q]    = old_same_l1[pair_index(LOW, HIGH)];
        assign clash_l1[p][q]   = old_clash_l1[pair_index(LOW, HIGH)];
        assign same_leaf[p][q]  = old_same_leaf[pair_index(LOW, HIGH)];
        assign clash_leaf[p][q] = old_clash_leaf[pair_index(LOW, HIGH)];

      // both of age 0
      end else if (p >= LANES && q >= LANES) begin : g_young
        assign ahead[p][q]      = lane_ahead[q-LANES][p-LANES];
        assign same_l1[p][q]    = young_same_l1[pair_index(LOW, HIGH)];
        assign clash_l1[p][q]   = young_clash_l1[pair_index(LOW, HIGH)];
        assign same_leaf[p][q]  = young_same_leaf[pair_index(LOW, HIGH)];
        assign clash_leaf[p][q] = young_clash_leaf[pair_index(LOW, HIGH)];

      // age 0 against age 1
      end else if (p >= LANES) begin : g_young_old
        assign ahead[p][q]      = 1'b1;
        assign same_l1[p][q]    = cross_same_l1[q][p-LANES];
        assign clash_l1[p][q]   = cross_clash_l1[q][p-LANES];
        assign same_leaf[p][q]  = cross_same_leaf[q][p-LANES];
        assign clash_leaf[p][q] = cross_clash_leaf[q][p-LANES];

      // age 1 against age 0
      end else begin : g_old_young
        assign ahead[p][q]      = 1'b0;
        assign same_l1[p][q]    = cross_same_l1[p][q-LANES];
        assign clash_l1[p][q]   = cross_clash_l1[p][q-LANES];
        assign same_leaf[p][q]  = cross_same_leaf[p][q-LANES];
        assign clash_leaf[p][q] = cross_clash_leaf[p][q-LANES];
      end
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  // The first requester of each bank sets its row or node. A requester is
  // eligible when no such bank owner ahead of it clashes, and the first
  // ISSUE_WIDTH eligible requesters are granted in slots by rank. Ranks are
  // formed as thermometer codes, which are shallower than binary counts.

  logic [REQUESTERS-1:0]                  owner_l1;
  logic [REQUESTERS-1:0]                  owner_leaf;
  logic [REQUESTERS-1:0]                  eligible;
  logic [LANES-1:0]                       old_total;
  logic [REQUESTERS-1:0][LANES-1:0]       beat_rank;
  logic [REQUESTERS-1:0][ISSUE_WIDTH:0]   rank;
  logic [REQUESTERS-1:0][ISSUE_WIDTH-1:0] grant_slot_next;
  logic [REQUESTERS-1:0]                  granted;

  always_comb begin
    for (int q = 0; q < REQUESTERS; q++) begin
      owner_l1[q]   = request[q] & ~|(request & ahead[q] & same_l1[q]);
      owner_leaf[q] = request[q] & ~|(request & ahead[q] & same_leaf[q]);
    end
  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      eligible[r] = request[r] & ~|(ahead[r] & ((owner_l1 & clash_l1[r]) | (owner_leaf & clash_leaf[r])));
    end
  end

  // rank bit j: at least j eligible requesters ahead
  assign old_total = at_least(eligible[LANES-1:0]);

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_rank
    if (r < LANES) begin : g_old
      assign beat_rank[r] = at_least(eligible[LANES-1:0] & ahead[r][LANES-1:0]);
    end else begin : g_young
      assign beat_rank[r] = at_least(eligible[REQUESTERS-1:LANES] & ahead[r][REQUESTERS-1:LANES]);
    end

    always_comb begin
      rank[r][0] = 1'b1;
      for (int j = 1; j <= ISSUE_WIDTH; j++) begin
        if (r < LANES) begin
          rank[r][j] = beat_rank[r][j-1];
        end else begin
          rank[r][j] = old_total[j-1] | beat_rank[r][j-1];
          for (int a = 1; a < j; a++) begin
            rank[r][j] = rank[r][j] | (old_total[a-1] & beat_rank[r][j-a-1]);
          end
        end
      end
    end

    assign granted[r] = eligible[r] & ~rank[r][ISSUE_WIDTH];

    for (genvar k = 0; k < ISSUE_WIDTH; k++) begin : g_slot
      assign grant_slot_next[r][k] = eligible[r] & rank[r][k] & ~rank[r][k+1];
    end
  end

  // ==========================================================================
  // Expiry and pointer
  // ==========================================================================
  // Lanes of age 1 still pending after this grant expire. The pointer moves
  // to the first of them in the current order, which is the lowest expired
  // lane at or above the pointer, else the lowest one below it.

  logic [LANES-1:0] expired;
  logic [LANES-1:0] expired_upper;
  logic [LANES-1:0] expired_lower;
  logic [LANES-2:0] pointer_next;

  assign expired       = age1_pending & ~granted[LANES-1:0];
  assign expired_upper = expired & reached;
  assign expired_lower = expired & ~reached;

  logic [LANES-2:0] upper_reached;
  logic [LANES-2:0] lower_reached;

  always_comb begin
    for (int k = 0; k < LANES - 1; k++) begin
      upper_reached[k] = 1'b0;
      lower_reached[k] = 1'b0;
      for (int n = 0; n <= k; n++) begin
        upper_reached[k] = upper_reached[k] | expired_upper[n];
        lower_reached[k] = lower_reached[k] | expired_lower[n];
      end
      pointer_next[k] = upper_reached[k] | (~|expired_upper & lower_reached[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_reached <= '1;
    end else if (|expired) begin
      pointer_reached <= pointer_next;
    end
  end

  // ==========================================================================
  // Configuration execute
  // ==========================================================================
  // A packet executes when it is the oldest beat with work left, and nothing
  // is granted in that cycle. At age 1 it is always the oldest.

  logic execute_young;

  assign execute_young   = age0_config & ~age1_config & ~|age1_pending;
  assign config_exec     = age1_config | execute_young;
  assign config_from_old = age1_config;
  assign config_opcode   = age1_config ? age1_active[1:0] : age0_active[1:0];

  // ==========================================================================
  // Window update
  // ==========================================================================

  // Bit j-1 of the excess is set when the captured beat brings more than
  // PENDING_LIMIT - j lanes, so that j lanes kept by age 1 would exceed the
  // limit. The ready path then needs no adder.
  logic [LANES-1:0] port_at_least;
  logic [LANES-1:0] port_excess;

  assign port_at_least = at_least(q_active);

  // At small K a full beat alone can pass the limit
  logic port_over;

  if (PENDING_LIMIT >= LANES) begin : g_over_never
    assign port_over = 1'b0;
  end else begin : g_over_count
    assign port_over = port_at_least[PENDING_LIMIT];
  end

  always_comb begin
    for (int j = 1; j <= LANES; j++) begin
      if (PENDING_LIMIT + 1 - j <= 0) begin
        port_excess[j-1] = 1'b1;
      end else if (PENDING_LIMIT + 1 - j > LANES) begin
        port_excess[j-1] = 1'b0;
      end else begin
        port_excess[j-1] = port_at_least[PENDING_LIMIT - j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age0_query   <= 1'b0;
      age1_query   <= 1'b0;
      age2_query   <= 1'b0;
      age0_config  <= 1'b0;
      age1_config  <= 1'b0;
      age0_pending <= '0;
      age1_pending <= '0;
      age0_excess  <= '0;
      age0_over    <= 1'b0;
    end else begin
      age0_query   <= accept & ~q_config;
      age1_query   <= age0_query;
      age2_query   <= age1_query;
      age0_config  <= accept & q_config;
      age1_config  <= age0_config & ~execute_young;
      age0_pending <= q_active & {LANES{accept & ~q_config}};
      age1_pending <= age0_pending & ~granted[REQUESTERS-1:LANES];
      age0_excess  <= port_excess & {LANES{accept & ~q_config}};
      age0_over    <= port_over & accept & ~q_config;
    end
  end

  always_ff @(posedge clk) begin
    age0_active <= q_active;
    age1_active <= age0_active;
    age2_active <= age1_active;
  end

  // ==========================================================================
  // Lane payload
  // ==========================================================================
  // A configuration packet keeps its fields in lanes 0 to 3.

  logic [LANES-1:0] age0_load;
  logic [LANES-1:0] age1_load;
  logic [LANES-1:0] age2_load;
  logic [LANES-1:0] age0_clock;
  logic [LANES-1:0] age1_clock;
  logic [LANES-1:0] age2_clock;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      age0_load[n] = accept & (q_active[n] | (q_config & (n < CONFIG_LANES)));
      age1_load[n] = age0_pending[n] | (age0_config & (n < CONFIG_LANES));
      age2_load[n] = age1_pending[n] | (age1_config & (n < CONFIG_LANES));
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_payload
    svw_clock_gate u_gate_age0 (
      .clk       (clk),
      .enable    (age0_load[n]),
      .scan_en   (scan_en),
      .gated_clk (age0_clock[n])
    );

    svw_clock_gate u_gate_age1 (
      .clk       (clk),
      .enable    (age1_load[n]),
      .scan_en   (scan_en),
      .gated_clk (age1_clock[n])
    );

    svw_clock_gate u_gate_age2 (
      .clk       (clk),
      .enable    (age2_load[n]),
      .scan_en   (scan_en),
      .gated_clk (age2_clock[n])
    );

    lane_step_t age0_hold;
    lane_step_t age1_hold;
    lane_step_t age2_hold;

    always_ff @(posedge age0_clock[n]) begin
      age0_hold <= port_step[n];
    end

    always_ff @(posedge age1_clock[n]) begin
      age1_hold <= age0_hold;
    end

    always_ff @(posedge age2_clock[n]) begin
      age2_hold <= age1_hold;
    end

    assign age0_step[n] = age0_hold;
    assign age1_step[n] = age1_hold;
    assign age2_step[n] = age2_hold;
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================

  logic [REQUESTERS-1:0][ISSUE_WIDTH-1:0] grant_slot;
  logic [REQUESTERS*ISSUE_WIDTH-1:0]      grant_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_slot <= '0;
    end else begin
      grant_slot <= grant_slot_next;
    end
  end

  // The crossbar reads a flat copy, because Icarus cannot take a loop
  // variable as the row index of a bit select
  assign grant_bits = grant_slot;

  // ==========================================================================
  // Issue crossbar
  // ==========================================================================
  // Grants made to age 1 read their payload from age 2 one cycle later, and
  // grants made to age 0 read it from age 1.

  always_comb begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      slot_valid[k]          = 1'b0;
      slot_late[k]           = 1'b0;
      slot_lane[k*3 +: 3]    = '0;
      slot_step[k]           = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (grant_bits[r*ISSUE_WIDTH+k]) begin
          slot_valid[k]       = 1'b1;
          slot_lane[k*3 +: 3] = slot_lane[k*3 +: 3] | 3'(r % LANES);
          slot_step[k]        = slot_step[k] | (r < LANES ? age2_step[r % LANES] : age1_step[r % LANES]);
        end
        if (r < LANES && grant_bits[r*ISSUE_WIDTH+k]) begin
          slot_late[k] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Bank rows
  // ==========================================================================
  // Lanes granted together agree on the row of every bank that they use.

  always_comb begin
    l1_read_en    = '0;
    l1_read_row   = '0;
    leaf_look_en  = '0;
    leaf_look_row = '0;
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (slot_valid[k] && l1_bank(slot_step[k].pos_x, slot_step[k].pos_y, slot_step[k].pos_z) == BANK_WIDTH'(b)) begin
          l1_read_en[b]                              = 1'b1;
          l1_read_row[b*L1_ROW_WIDTH +: L1_ROW_WIDTH] = l1_read_row[b*L1_ROW_WIDTH +: L1_ROW_WIDTH]
                                                       | l1_row(slot_step[k].volume, slot_step[k].pos_x,
                                                                slot_step[k].pos_y, slot_step[k].pos_z);
        end
        if (slot_valid[k] && leaf_bank(slot_step[k].pos_x, slot_step[k].pos_y, slot_step[k].pos_z) == BANK_WIDTH'(b)) begin
          leaf_look_en[b]                                  = 1'b1;
          leaf_look_row[b*LEAF_ROW_WIDTH +: LEAF_ROW_WIDTH] = leaf_look_row[b*LEAF_ROW_WIDTH +: LEAF_ROW_WIDTH]
                                                             | leaf_row(slot_step[k].pos_x, slot_step[k].pos_y,
                                                                        slot_step[k].pos_z);
        end
      end
    end
  end

  // ==========================================================================
  // Configuration fields
  // ==========================================================================

  always_comb begin
    for (int n = 0; n < CONFIG_LANES; n++) begin
      config_recent_mask[n*COORD_WIDTH +: COORD_WIDTH] = age1_step[n].pos_x;
      config_aged_mask[n*COORD_WIDTH +: COORD_WIDTH]   = age2_step[n].pos_x;
    end
  end

  assign config_recent_index = age1_step[0].pos_y[L1_INDEX_WIDTH-1:0];
  assign config_aged_index   = age2_step[0].pos_y[L1_INDEX_WIDTH-1:0];

  // ==========================================================================
  // Ready and beat descriptor
  // ==========================================================================
  // The pending count covers the beat captured at the last edge and what
  // age 1 kept after that edge's grant.

  logic drain_waiting;

  assign drain_waiting = (age0_config & (age0_active[1:0] == OP_DRAIN))
                       | (age1_config & (age1_active[1:0] == OP_DRAIN));
  // The ready decode is a module of its own that synthesis keeps, because
  // sharing its logic with the arbiter put q_ready 77 ps over its budget.
  svw_ready u_ready (
    .age0_over     (age0_over),
    .age0_excess   (age0_excess),
    .age1_pending  (age1_pending),
    .fill_stall    (fill_stall),
    .touch_busy    (touch_busy),
    .drain_start   (drain_start),
    .drain_waiting (drain_waiting),
    .q_ready       (q_ready)
  );

  assign beat_valid  = age2_query;
  assign beat_active = age2_active;
  assign window_busy = age0_query | age1_query | age2_query;

endmodule
