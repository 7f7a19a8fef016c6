// ============================================================================
// svw_fabric.sv  Fill fabric model of the memory port
// ============================================================================
`timescale 1ns/1ps

module svw_fabric
  import svw_tb_pkg::*;
(
  input  logic         rst_n,
  input  logic         m_req_valid,
  output logic         m_req_ready,
  input  logic         m_req_kind,
  input  logic [2:0]   m_req_tag,
  input  logic         m_req_last,
  input  logic [14:0]  m_req_addr,
  input  logic [63:0]  m_req_data,
  output logic         m_fill_valid,
  output logic [2:0]   m_fill_tag,
  output logic [127:0] m_fill_data,
  input  logic         m_fill_credit
);

  // ==========================================================================
  // Controls set by the test
  // ==========================================================================
  int          ready_percent;
  int          delay_min;
  int          delay_max;
  bit          reorder;
  int          hold_until [0:NODES-1];
  logic [63:0] random_state;

  // ==========================================================================
  // Leaf memory
  // ==========================================================================
  // The memory changes at every invalidate and reset. The brick mask is
  // inverted from one epoch to the next so that a stale word gives another
  // level on every lane that reads it.
  int          epoch;
  int          epoch_last;
  int          epoch_before;
  logic [95:0] override_word  [0:NODES-1];
  int          override_epoch [0:NODES-1];
  logic [63:0] memory_seed;

  // ==========================================================================
  // Port state
  // ==========================================================================
  int          credits;
  int          credit_pulses;
  int          fills_sent;
  int          requests_taken;
  bit          pending_valid [0:PENDING_FILLS-1];
  int          pending_node  [0:PENDING_FILLS-1];
  int          pending_ready [0:PENDING_FILLS-1];
  int          pending_order [0:PENDING_FILLS-1];
  int          pending_epoch [0:PENDING_FILLS-1];
  logic [95:0] pending_word  [0:PENDING_FILLS-1];
  bit          stalled;
  logic [83:0] stalled_fields;
  int          next_touch_row;
  int          drains_done;
  bit          reset_released;
  int          count_from;
  int          lost_credits;

  // fill driven for the coming edge
  bit          drive_fill;
  int          drive_tag;

  // ==========================================================================
  // Per-edge reports
  // ==========================================================================
  bit          fill_request_taken;
  int          fill_request_node;
  bit          fill_taken;
  int          fill_node;
  bit          fill_current;
  int          fill_order;
  bit          row_taken;
  int          row_address;
  logic [63:0] row_data;
  bit          row_last;
  bit          credit_taken;

  // ==========================================================================
  // Statistics
  // ==========================================================================
  int          fill_run;
  int          fill_run_max;
  int          credit_starved_cycles;
  int          out_of_order_fills;
  int          last_fill_order;

  int          errors;
  int          group_errors [0:2];

  initial begin
    ready_percent         = 100;
    delay_min             = 2;
    delay_max             = 12;
    reorder               = 1;
    random_state          = 64'h1234_5678_9abc_def1;
    memory_seed           = 64'h0bad_5eed_0000_0001;
    epoch                 = 0;
    epoch_last            = 0;
    epoch_before          = 0;
    errors                = 0;
    group_errors[PORT_CREDIT]  = 0;
    group_errors[PORT_REQUEST] = 0;
    group_errors[PORT_TOUCH]   = 0;
    fill_run              = 0;
    fill_run_max          = 0;
    credit_starved_cycles = 0;
    out_of_order_fills    = 0;
    last_fill_order       = -1;
    drains_done           = 0;
    lost_credits          = 0;
    for (int node = 0; node < NODES; node++) begin
      hold_until[node]     = 0;
      override_epoch[node] = -1;
      override_word[node]  = '0;
    end
    clear_port();
    m_req_ready  = 1'b0;
    m_fill_valid = 1'b0;
    m_fill_tag   = '0;
    m_fill_data  = '0;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [95:0] leaf_word_at(int node, int at_epoch);
    logic [63:0] mask;
    logic [63:0] base_hash;
    logic [31:0] base;
    if (override_epoch[node] == at_epoch)
      return override_word[node];
    mask      = mix64(memory_seed ^ 64'(node));
    base_hash = mix64(~memory_seed ^ 64'(node));
    base      = base_hash[31:0];
    if (at_epoch % 2 == 1)
      mask = ~mask;
    base = base + 32'(at_epoch) * 32'h0001_0003;
    return {base, mask};
  endfunction

  function automatic logic [95:0] leaf_word(int node);
    return leaf_word_at(node, epoch);
  endfunction

  task automatic set_word(int node, logic [95:0] word);
    override_word[node]  = word;
    override_epoch[node] = epoch;
  endtask

  task automatic change_memory();
    epoch = epoch + 1;
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int tag = 0; tag < PENDING_FILLS; tag++)
      count += pending_valid[tag];
    return count;
  endfunction

  function automatic bit has_request_for(int node);
    for (int tag = 0; tag < PENDING_FILLS; tag++)
      if (pending_valid[tag] && pending_node[tag] == node)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic clear_port();
    credits        = 0;
    credit_pulses  = 0;
    fills_sent     = 0;
    requests_taken = 0;
    stalled        = 1'b0;
    stalled_fields = '0;
    next_touch_row = 0;
    drive_fill     = 1'b0;
    drive_tag      = 0;
    reset_released = 1'b0;
    count_from     = 0;
    for (int tag = 0; tag < PENDING_FILLS; tag++) begin
      pending_valid[tag] = 1'b0;
      pending_node[tag]  = 0;
      pending_ready[tag] = 0;
      pending_order[tag] = 0;
      pending_epoch[tag] = 0;
      pending_word[tag]  = '0;
    end
  endtask

  function automatic void fail(int group, string text);
    group_errors[group] = group_errors[group] + 1;
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR fabric: %s", text);
  endfunction

  // ==========================================================================
  // Drive for the coming edge
  // ==========================================================================
  task automatic drive(int coming_edge);
    int  chosen;
    int  candidates;
    int  forced;
    m_req_ready = (random_range(1, 100) <= ready_percent);
    drive_fill  = 1'b0;
    chosen      = -1;
    forced      = -1;
    candidates  = 0;

    if (rst_n && credits > 0) begin
      for (int tag = 0; tag < PENDING_FILLS; tag++) begin
        if (pending_valid[tag] && pending_ready[tag] <= coming_edge
            && hold_until[pending_node[tag]] <= coming_edge) begin
          candidates++;
          if (hold_until[pending_node[tag]] == coming_edge)
            forced = tag;
          if (chosen < 0)
            chosen = tag;
          else if (reorder && random_range(1, candidates) == 1)
            chosen = tag;
          else if (!reorder && pending_order[tag] < pending_order[chosen])
            chosen = tag;
        end
      end
      if (forced >= 0)
        chosen = forced;
    end

    if (rst_n && credits == 0) begin
      for (int tag = 0; tag < PENDING_FILLS; tag++)
        if (pending_valid[tag] && pending_ready[tag] <= coming_edge
            && hold_until[pending_node[tag]] <= coming_edge)
          candidates++;
      if (candidates > 0)
        credit_starved_cycles++;
    end

    if (chosen >= 0) begin
      drive_fill   = 1'b1;
      drive_tag    = chosen;
      m_fill_valid = 1'b1;
      m_fill_tag   = 3'(chosen);
      m_fill_data  = {random32(), pending_word[chosen]};
    end else begin
      m_fill_valid = 1'b0;
      m_fill_tag   = 3'(random32());
      m_fill_data  = {random32(), random32(), random32(), random32()};
    end
  endtask

  // ==========================================================================
  // Transfers at an edge
  // ==========================================================================
  task automatic sample(int edge_now);
    logic [83:0] fields;
    fill_request_taken = 1'b0;
    fill_taken         = 1'b0;
    row_taken          = 1'b0;
    row_last           = 1'b0;
    credit_taken       = 1'b0;
    fields = {m_req_kind, m_req_tag, m_req_last, m_req_addr, m_req_data};

    // reset of both ends of the port
    if (!rst_n) begin
      clear_port();
      fill_run = 0;
      return;
    end

    // The fabric starts to count credits as late as it may, in the 128th
    // cycle after rst_n rises, so an earlier pulse is lost.
    if (!reset_released) begin
      reset_released = 1'b1;
      count_from     = edge_now + SWEEP_CYCLES;
    end

    // fill word
    if (drive_fill) begin
      if (credits <= 0)
        fail(PORT_CREDIT, $sformatf("fill sent at edge %0d without a credit", edge_now));
      credits          = credits - 1;
      fills_sent       = fills_sent + 1;
      fill_taken       = 1'b1;
      fill_node        = pending_node[drive_tag];
      fill_current     = (pending_epoch[drive_tag] == epoch);
      fill_order       = pending_order[drive_tag];
      if (fill_order < last_fill_order)
        out_of_order_fills++;
      last_fill_order  = fill_order;
      pending_valid[drive_tag] = 1'b0;
      fill_run         = fill_run + 1;
      if (fill_run > fill_run_max)
        fill_run_max = fill_run;
    end else begin
      fill_run = 0;
    end

    // credit return
    if (m_fill_credit && edge_now < count_from) begin
      lost_credits = lost_credits + 1;
      fail(PORT_CREDIT, $sformatf("credit pulse at edge %0d, %0d cycles after rst_n rose, before the fabric counts",
                                  edge_now, edge_now - count_from + SWEEP_CYCLES));
    end else if (m_fill_credit) begin
      credits       = credits + 1;
      credit_pulses = credit_pulses + 1;
      credit_taken  = 1'b1;
      if (credits > FILL_SLOTS)
        fail(PORT_CREDIT, $sformatf("%0d credits held after the pulse at edge %0d", credits, edge_now));
    end

    // request channel held while stalled
    if (stalled) begin
      if (!m_req_valid)
        fail(PORT_REQUEST, $sformatf("m_req_valid fell at edge %0d before the request was taken", edge_now));
      else if (fields != stalled_fields)
        fail(PORT_REQUEST, $sformatf("request fields changed at edge %0d while m_req_ready was low", edge_now));
    end

    if (m_req_valid && m_req_ready) begin
      requests_taken = requests_taken + 1;
      if (m_req_kind == 1'b0) begin
        if (m_req_data != 64'd0)
          fail(PORT_REQUEST, $sformatf("fill request at edge %0d carries data %h", edge_now, m_req_data));
        if (pending_valid[m_req_tag])
          fail(PORT_REQUEST, $sformatf("fill request at edge %0d reuses tag %0d before its fill", edge_now, m_req_tag));
        pending_valid[m_req_tag] = 1'b1;
        pending_node[m_req_tag]  = m_req_addr;
        pending_ready[m_req_tag] = edge_now + random_range(delay_min, delay_max);
        pending_order[m_req_tag] = requests_taken;
        // The word is taken from the memory as it was two edges earlier, so a
        // request issued before an invalidate carries the old word and a
        // wrong write of it is visible.
        pending_epoch[m_req_tag] = epoch_before;
        pending_word[m_req_tag]  = leaf_word_at(m_req_addr, epoch_before);
        fill_request_taken       = 1'b1;
        fill_request_node        = m_req_addr;
      end else begin
        if (m_req_tag != 3'd0)
          fail(PORT_TOUCH, $sformatf("touch row at edge %0d has tag %0d", edge_now, m_req_tag));
        if (m_req_addr[14:9] != 6'd0 || int'(m_req_addr[8:0]) != next_touch_row)
          fail(PORT_TOUCH, $sformatf("touch row %0d at edge %0d, expected row %0d", m_req_addr, edge_now, next_touch_row));
        if (m_req_last != (next_touch_row == TOUCH_ROWS - 1))
          fail(PORT_TOUCH, $sformatf("m_req_last %0d on touch row %0d", m_req_last, next_touch_row));
        row_taken   = 1'b1;
        row_address = next_touch_row;
        row_data    = m_req_data;
        row_last    = (next_touch_row == TOUCH_ROWS - 1);
        next_touch_row = (next_touch_row + 1) % TOUCH_ROWS;
        if (row_last)
          drains_done = drains_done + 1;
      end
    end

    stalled        = m_req_valid && !m_req_ready;
    stalled_fields = fields;
  endtask

  // epoch history, advanced after every edge
  task automatic end_edge();
    epoch_before = epoch_last;
    epoch_last   = epoch;
  endtask

endmodule
