// ============================================================================
// svw_scoreboard.sv  Reference tables, grant model and result checks
// ============================================================================
`timescale 1ns/1ps

module svw_scoreboard
  import svw_tb_pkg::*;
();

  // ==========================================================================
  // Check groups
  // ==========================================================================
  // A fill is written within this many cycles of its arrival when no other
  // node of its row competes (fresh wait, bank wait and window drain).
  localparam int HIT_SETTLE        = FRESH_WAIT + 36;
  localparam int COMPETITOR_WINDOW = 4 * HIT_SETTLE;

  int errors;
  int group_errors [0:CHECK_GROUPS-1];

  // ==========================================================================
  // Reference tables
  // ==========================================================================
  logic [63:0] root_mask    [0:7];
  logic [63:0] level1_word  [0:511];
  bit          level1_known [0:511];
  bit          touched      [0:NODES-1];
  bit          path_seen    [0:NODES-1];
  int          fill_edge    [0:NODES-1];
  int          row_last_node  [0:1023];
  int          row_last_edge  [0:1023];
  int          row_other_edge [0:1023];
  bit          invalidated;

  // ==========================================================================
  // Beats
  // ==========================================================================
  bit          is_config   [0:MAX_BEATS-1];
  logic [7:0]  beat_active [0:MAX_BEATS-1];
  int          accept_edge [0:MAX_BEATS-1];
  int          lane_class  [0:MAX_BEATS-1][0:LANES-1];
  int          lane_node   [0:MAX_BEATS-1][0:LANES-1];
  logic [1:0]  lane_l1bank [0:MAX_BEATS-1][0:LANES-1];
  logic [6:0]  lane_l1row  [0:MAX_BEATS-1][0:LANES-1];
  result_t     lane_expect [0:MAX_BEATS-1][0:LANES-1];

  // results seen by the tests
  bit          result_done    [0:MAX_BEATS-1];
  bit          result_lost    [0:MAX_BEATS-1];
  logic [7:0]  result_retry   [0:MAX_BEATS-1];
  logic [7:0]  result_hit     [0:MAX_BEATS-1];
  logic [7:0]  result_expired [0:MAX_BEATS-1];
  int          result_edge    [0:MAX_BEATS-1];

  // result order
  int          expect_queue [0:MAX_BEATS-1];
  int          expect_head;
  int          expect_tail;

  // ==========================================================================
  // Grant model
  // ==========================================================================
  logic [7:0]  pending  [0:MAX_BEATS-1];
  logic [7:0]  expired  [0:MAX_BEATS-1];
  bit          executed [0:MAX_BEATS-1];
  int          pointer;
  int          pending_lanes;
  int          window_old;
  int          window_new;

  // ==========================================================================
  // Drain state
  // ==========================================================================
  bit          drain_active;
  int          drain_accept_edge;
  int          drain_end_edge;
  int          drains;
  int          touch_bits_seen;

  // ==========================================================================
  // Statistics
  // ==========================================================================
  int          beats_checked;
  int          lanes_checked;
  int          lanes_retried;
  int          lanes_hit;
  int          lanes_must_hit;
  int          latency_seen;
  int          fill_requests;

  initial begin
    errors = 0;
    for (int group = 0; group < CHECK_GROUPS; group++)
      group_errors[group] = 0;
    for (int index = 0; index < 512; index++) begin
      level1_word[index]  = '0;
      level1_known[index] = 1'b0;
    end
    for (int id = 0; id < MAX_BEATS; id++) begin
      result_done[id] = 1'b0;
      result_lost[id] = 1'b0;
      result_retry[id] = '0;
      result_hit[id] = '0;
      result_expired[id] = '0;
      result_edge[id] = -1;
      accept_edge[id] = -1;
      is_config[id] = 1'b0;
      beat_active[id] = '0;
    end
    drains            = 0;
    touch_bits_seen   = 0;
    beats_checked     = 0;
    lanes_checked     = 0;
    lanes_retried     = 0;
    lanes_hit         = 0;
    lanes_must_hit    = 0;
    latency_seen      = -1;
    fill_requests     = 0;
    expect_head       = 0;
    expect_tail       = 0;
    clear_for_reset();
  end

  function automatic void fail(int group, string text);
    group_errors[group] = group_errors[group] + 1;
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %s", text);
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  task automatic clear_for_reset();
    while (expect_head != expect_tail) begin
      result_lost[expect_queue[expect_head]] = 1'b1;
      result_done[expect_queue[expect_head]] = 1'b1;
      expect_head = (expect_head + 1) % MAX_BEATS;
    end
    for (int volume = 0; volume < 8; volume++)
      root_mask[volume] = '0;
    for (int node = 0; node < NODES; node++) begin
      touched[node]   = 1'b0;
      path_seen[node] = 1'b0;
      fill_edge[node] = -1;
    end
    for (int row = 0; row < 1024; row++) begin
      row_last_node[row]  = -1;
      row_last_edge[row]  = -1;
      row_other_edge[row] = -1;
    end
    pointer           = 0;
    pending_lanes     = 0;
    window_old        = -1;
    window_new        = -1;
    invalidated       = 1'b0;
    drain_active      = 1'b0;
    drain_accept_edge = -1;
    drain_end_edge    = -1;
  endtask

  // ==========================================================================
  // Grants of one edge
  // ==========================================================================
  task automatic grant_edge();
    int          beats [0:1];
    bit          l1_set   [0:3];
    logic [6:0]  l1_row   [0:3];
    bit          leaf_set [0:3];
    int          leaf_node_set [0:3];
    bit          executing;
    bit          older_busy;
    int          granted;
    int          id;
    int          lane;
    logic [1:0]  bank;

    // configuration packet with nothing older left to do executes alone
    // An older packet that is still to execute holds a younger one back, so
    // that at most one packet executes in a cycle.
    older_busy = window_old >= 0
               && (pending[window_old] != 0 || (is_config[window_old] && !executed[window_old]));
    executing  = 1'b0;
    if (window_old >= 0 && is_config[window_old] && !executed[window_old]) begin
      executed[window_old] = 1'b1;
      executing = 1'b1;
    end
    if (window_new >= 0 && is_config[window_new] && !executed[window_new] && !older_busy) begin
      executed[window_new] = 1'b1;
      executing = 1'b1;
    end

    beats[0] = window_old;
    beats[1] = window_new;
    for (int b = 0; b < 4; b++) begin
      l1_set[b]        = 1'b0;
      leaf_set[b]      = 1'b0;
      l1_row[b]        = '0;
      leaf_node_set[b] = -1;
    end

    // first requester of each bank sets its row or node
    for (int slot = 0; slot < 2; slot++) begin
      id = beats[slot];
      if (executing || id < 0 || is_config[id])
        continue;
      for (int k = 0; k < LANES; k++) begin
        lane = (pointer + k) % LANES;
        if (!pending[id][lane])
          continue;
        bank = lane_l1bank[id][lane];
        if (!l1_set[bank]) begin
          l1_set[bank] = 1'b1;
          l1_row[bank] = lane_l1row[id][lane];
        end
        bank = node_bank(15'(lane_node[id][lane]));
        if (!leaf_set[bank]) begin
          leaf_set[bank]      = 1'b1;
          leaf_node_set[bank] = lane_node[id][lane];
        end
      end
    end

    // first K eligible lanes are granted
    granted = 0;
    for (int slot = 0; slot < 2; slot++) begin
      id = beats[slot];
      if (executing || id < 0 || is_config[id])
        continue;
      for (int k = 0; k < LANES; k++) begin
        lane = (pointer + k) % LANES;
        if (!pending[id][lane] || granted >= ISSUE_WIDTH)
          continue;
        if (l1_row[lane_l1bank[id][lane]] == lane_l1row[id][lane]
            && leaf_node_set[node_bank(15'(lane_node[id][lane]))] == lane_node[id][lane]) begin
          pending[id][lane] = 1'b0;
          granted++;
        end
      end
    end

    // oldest beat ends its last grant cycle
    id = window_old;
    if (id >= 0 && !is_config[id]) begin
      expired[id] = pending[id];
      if (pending[id] != 0) begin
        for (int k = 0; k < LANES; k++) begin
          lane = (pointer + k) % LANES;
          if (pending[id][lane]) begin
            pointer = lane;
            break;
          end
        end
      end
      pending[id] = '0;
    end
  endtask

  // window shift after the acceptance of this edge
  task automatic end_edge(int accepted);
    window_old    = window_new;
    window_new    = accepted;
    pending_lanes = 0;
    if (window_old >= 0)
      pending_lanes += $countones(pending[window_old]);
    if (window_new >= 0)
      pending_lanes += $countones(pending[window_new]);
  endtask

  // ==========================================================================
  // Acceptance
  // ==========================================================================
  task automatic accept(int edge_now, int id, beat_t beat, logic [LANES*96-1:0] words);
    step_t step;
    int    index;
    accept_edge[id] = edge_now;
    is_config[id]   = beat.configuration;
    executed[id] = 1'b0;
    expired[id]  = '0;
    pending[id]  = beat.configuration ? 8'd0 : beat.active;

    if (beat.configuration) begin
      beat_active[id] = '0;
      case (int'(beat.active[1:0]))
        OP_ROOT:
          root_mask[beat.pos_y[2:0]] = beat.pos_x[63:0];
        OP_LEVEL1: begin
          level1_word[beat.pos_y[8:0]]  = beat.pos_x[63:0];
          level1_known[beat.pos_y[8:0]] = 1'b1;
        end
        OP_INVALIDATE:
          invalidated = 1'b1;
        default: begin
          drain_active      = 1'b1;
          drain_accept_edge = edge_now;
        end
      endcase
      return;
    end

    beat_active[id] = beat.active;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_class[id][lane]  = CLASS_ROOT;
      lane_node[id][lane]   = 0;
      lane_l1bank[id][lane] = '0;
      lane_l1row[id][lane]  = '0;
      lane_expect[id][lane] = '0;
      if (!beat_active[id][lane])
        continue;
      step  = lane_step(beat, lane);
      index = level1_index(step);
      lane_node[id][lane]   = leaf_node(step);
      lane_l1bank[id][lane] = level1_bank(step);
      lane_l1row[id][lane]  = level1_row(step);
      if (!root_mask[step.volume][root_bit(step)]) begin
        lane_class[id][lane]  = CLASS_ROOT;
        lane_expect[id][lane] = empty_result(step, 3);
      end else if (!level1_known[index]) begin
        lane_class[id][lane]  = CLASS_UNKNOWN;
        fail(CHECK_BENCH, $sformatf("beat %0d lane %0d looks up level-1 node %0d, which was never written", id, lane, index));
      end else if (!level1_word[index][child_bit(step)]) begin
        lane_class[id][lane]  = CLASS_ABSENT;
        lane_expect[id][lane] = empty_result(step, 2);
      end else begin
        lane_class[id][lane]  = CLASS_LEAF;
        lane_expect[id][lane] = hit_result(step, words[lane*96 +: 96]);
        path_seen[lane_node[id][lane]] = 1'b1;
      end
    end
    expect_queue[expect_tail] = id;
    expect_tail = (expect_tail + 1) % MAX_BEATS;
  endtask

  // ==========================================================================
  // Fills seen at the port
  // ==========================================================================
  task automatic note_fill_request(int edge_now, int node);
    fill_requests++;
    if (!path_seen[node])
      fail(CHECK_REQUEST, $sformatf("fill request at edge %0d for node %h, which no lane looked up with its root and child bits set", edge_now, node));
  endtask

  task automatic note_fill(int edge_now, int node, bit current);
    int key;
    if (!current)
      return;
    key = {node_bank(15'(node)), node_row(15'(node))};
    if (row_last_node[key] != node) begin
      row_other_edge[key] = row_last_edge[key];
      row_last_node[key]  = node;
    end
    row_last_edge[key] = edge_now;
    fill_edge[node]    = edge_now;
  endtask

  function automatic bit must_hit(int id, int lane);
    int node;
    int key;
    int competitor;
    node = lane_node[id][lane];
    if (lane_class[id][lane] != CLASS_LEAF || invalidated || fill_edge[node] < 0)
      return 1'b0;
    if (accept_edge[id] < fill_edge[node] + HIT_SETTLE)
      return 1'b0;
    key = {node_bank(15'(node)), node_row(15'(node))};
    competitor = (row_last_node[key] == node) ? row_other_edge[key] : row_last_edge[key];
    if (competitor >= 0 && competitor >= fill_edge[node] - COMPETITOR_WINDOW)
      return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Result beat
  // ==========================================================================
  task automatic check_result(int edge_now, logic valid, logic [7:0] active,
                              logic [7:0] resident, logic [7:0] retry, logic [15:0] level,
                              logic [255:0] brick, logic [127:0] skip);
    int      id;
    result_t seen;
    result_t expect_value;
    bit      hit;

    id = -1;
    while (expect_head != expect_tail && accept_edge[expect_queue[expect_head]] + LATENCY < edge_now) begin
      expect_head = (expect_head + 1) % MAX_BEATS;
    end
    if (expect_head != expect_tail && accept_edge[expect_queue[expect_head]] + LATENCY == edge_now) begin
      id = expect_queue[expect_head];
      expect_head = (expect_head + 1) % MAX_BEATS;
    end

    if (!valid) begin
      if (id >= 0) begin
        fail(CHECK_LATENCY, $sformatf("no result beat at edge %0d for beat %0d accepted at edge %0d", edge_now, id, accept_edge[id]));
        result_done[id]  = 1'b1;
        result_retry[id] = beat_active[id];
      end
      return;
    end
    if (id < 0) begin
      fail(CHECK_LATENCY, $sformatf("result beat at edge %0d, but no query beat was accepted at edge %0d", edge_now, edge_now - LATENCY));
      return;
    end

    beats_checked++;
    latency_seen = edge_now - accept_edge[id];
    result_edge[id] = edge_now;
    if (active != beat_active[id])
      fail(CHECK_RESULT, $sformatf("beat %0d: r_active %b, q_active was %b", id, active, beat_active[id]));

    result_retry[id] = '0;
    result_hit[id]   = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      seen.resident = resident[lane];
      seen.retry    = retry[lane];
      seen.level    = level[lane*2 +: 2];
      seen.brick    = brick[lane*32 +: 32];
      seen.skip     = skip[lane*16 +: 16];

      if (!beat_active[id][lane]) begin
        if (seen != '0)
          fail(CHECK_RESULT, $sformatf("beat %0d lane %0d is not active but returns %h", id, lane, seen));
        continue;
      end
      lanes_checked++;
      if (lane_class[id][lane] == CLASS_UNKNOWN)
        continue;

      if (seen.retry) begin
        lanes_retried++;
        result_retry[id][lane] = 1'b1;
        if (seen.resident || seen.level != 0 || seen.brick != 0 || seen.skip != 0)
          fail(CHECK_RESULT, $sformatf("beat %0d lane %0d: retry with fields %h", id, lane, seen));
      end else begin
        expect_value = lane_expect[id][lane];
        hit = (seen.level <= 2'd1);
        if (hit) begin
          touched[lane_node[id][lane]] = 1'b1;
          result_hit[id][lane] = 1'b1;
          lanes_hit++;
        end
        if (seen != expect_value)
          fail(CHECK_RESULT, $sformatf("beat %0d lane %0d node %h class %0d: got res %0d lvl %0d brick %h skip %0d, expected res %0d lvl %0d brick %h skip %0d",
                                 id, lane, lane_node[id][lane], lane_class[id][lane],
                                 seen.resident, seen.level, seen.brick, seen.skip,
                                 expect_value.resident, expect_value.level, expect_value.brick, expect_value.skip));
      end

      // legality of the retry
      if (!seen.retry && expired[id][lane])
        fail(CHECK_GRANT, $sformatf("beat %0d lane %0d was not granted within %0d cycles but returned a result", id, lane, GRANT_WINDOW));
      else if (seen.retry && !expired[id][lane] && lane_class[id][lane] != CLASS_LEAF)
        fail(CHECK_GRANT, $sformatf("beat %0d lane %0d was granted and needs no leaf word (class %0d) but returned retry", id, lane, lane_class[id][lane]));
      else if (seen.retry && !expired[id][lane] && must_hit(id, lane))
        fail(CHECK_GRANT, $sformatf("beat %0d lane %0d was granted on node %h, filled at edge %0d with no competing fill in its row, but missed",
                                    id, lane, lane_node[id][lane], fill_edge[lane_node[id][lane]]));
      if (seen.retry && must_hit(id, lane))
        lanes_must_hit++;
    end

    result_expired[id] = expired[id];
    result_done[id]    = 1'b1;
  endtask

  // ==========================================================================
  // q_ready against the pending lane count
  // ==========================================================================
  task automatic check_ready(int edge_now, logic ready, bit must_be_high_if_free);
    if (drain_active && edge_now > drain_accept_edge && ready)
      fail(CHECK_READY, $sformatf("q_ready high at edge %0d during the drain accepted at edge %0d", edge_now, drain_accept_edge));
    if (ready && pending_lanes > PENDING_LIMIT)
      fail(CHECK_READY, $sformatf("q_ready high at edge %0d with %0d pending lanes", edge_now, pending_lanes));
    if (!ready && must_be_high_if_free && !drain_active && edge_now > drain_end_edge + 2
        && pending_lanes <= PENDING_LIMIT)
      fail(CHECK_READY, $sformatf("q_ready low at edge %0d with %0d pending lanes, no drain and no fill in the block", edge_now, pending_lanes));
  endtask

  // ==========================================================================
  // Touch rows
  // ==========================================================================
  task automatic touch_row(int edge_now, int address, logic [63:0] data, bit last);
    logic [63:0] expect_bits;
    logic [1:0]  bank;
    logic [4:0]  tag;
    logic [7:0]  row;
    if (!drain_active)
      fail(CHECK_TOUCH, $sformatf("touch row %0d at edge %0d without a drain packet", address, edge_now));
    if (expect_head != expect_tail)
      fail(CHECK_TOUCH, $sformatf("touch row %0d at edge %0d before every accepted beat returned its result", address, edge_now));
    bank = 2'(address >> 7);
    tag  = 5'(address >> 2);
    expect_bits = '0;
    for (int column = 0; column < 64; column++) begin
      row = {2'(address), 6'(column)};
      expect_bits[column] = touched[node_of(bank, row, tag)];
      touched[node_of(bank, row, tag)] = 1'b0;
    end
    touch_bits_seen += $countones(data);
    if (data != expect_bits)
      fail(CHECK_TOUCH, $sformatf("touch row %0d at edge %0d: %h, expected %h", address, edge_now, data, expect_bits));
    if (last) begin
      drain_active   = 1'b0;
      drain_end_edge = edge_now;
      drains++;
    end
  endtask

endmodule
