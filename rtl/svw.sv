// ============================================================================
// svw.sv  Banderole-SVW sparse-volume brick residency walker
// ============================================================================

module svw
  import svw_pkg::*;
(
  // query port
  input  logic                            q_valid,
  output logic                            q_ready,
  input  logic                            q_config,
  input  logic [LANES-1:0]                q_active,
  input  logic [LANES*VOLUME_WIDTH-1:0]   q_volume,
  input  logic [LANES*COORD_WIDTH-1:0]    q_pos_x,
  input  logic [LANES*COORD_WIDTH-1:0]    q_pos_y,
  input  logic [LANES*COORD_WIDTH-1:0]    q_pos_z,
  input  logic [LANES*COORD_WIDTH-1:0]    q_rdir_x,
  input  logic [LANES*COORD_WIDTH-1:0]    q_rdir_y,
  input  logic [LANES*COORD_WIDTH-1:0]    q_rdir_z,

  // result port
  output logic                            r_valid,
  output logic [LANES-1:0]                r_active,
  output logic [LANES-1:0]                r_resident,
  output logic [LANES-1:0]                r_retry,
  output logic [LANES*2-1:0]              r_level,
  output logic [LANES*BRICK_WIDTH-1:0]    r_brick,
  output logic [LANES*SKIP_WIDTH-1:0]     r_skip,

  // memory port
  output logic                            m_req_valid,
  input  logic                            m_req_ready,
  output logic                            m_req_kind,
  output logic [TAG_WIDTH-1:0]            m_req_tag,
  output logic                            m_req_last,
  output logic [NODE_WIDTH-1:0]           m_req_addr,
  output logic [MASK_WIDTH-1:0]           m_req_data,
  input  logic                            m_fill_valid,
  input  logic [TAG_WIDTH-1:0]            m_fill_tag,
  input  logic [127:0]                    m_fill_data,
  output logic                            m_fill_credit,

  // clock, reset and test
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out
);

  localparam int K = ISSUE_WIDTH;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================
  // The chains are stitched after placement, so the RTL ties the scan
  // outputs low.

  logic rst;

  svw_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Issue window and configuration
  // ==========================================================================

  logic                            fill_stall;
  logic                            touch_busy;
  logic                            drain_start;
  logic                            config_exec;
  logic                            config_from_old;
  logic [1:0]                      config_opcode;
  logic [MASK_WIDTH-1:0]           config_recent_mask;
  logic [L1_INDEX_WIDTH-1:0]       config_recent_index;
  logic [MASK_WIDTH-1:0]           config_aged_mask;
  logic [L1_INDEX_WIDTH-1:0]       config_aged_index;
  logic [K-1:0]                    slot_valid;
  logic [K*3-1:0]                  slot_lane;
  logic [K-1:0]                    slot_late;
  lane_step_t [K-1:0]              slot_step;
  logic [BANKS-1:0]                l1_read_en;
  logic [BANKS*L1_ROW_WIDTH-1:0]   l1_read_row;
  logic [BANKS-1:0]                leaf_look_en;
  logic [BANKS*LEAF_ROW_WIDTH-1:0] leaf_look_row;
  logic                            beat_valid;
  logic [LANES-1:0]                beat_active;
  logic                            window_busy;

  svw_query u_query (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .q_valid             (q_valid),
    .q_ready             (q_ready),
    .q_config            (q_config),
    .q_active            (q_active),
    .q_volume            (q_volume),
    .q_pos_x             (q_pos_x),
    .q_pos_y             (q_pos_y),
    .q_pos_z             (q_pos_z),
    .q_rdir_x            (q_rdir_x),
    .q_rdir_y            (q_rdir_y),
    .q_rdir_z            (q_rdir_z),
    .fill_stall          (fill_stall),
    .touch_busy          (touch_busy),
    .drain_start         (drain_start),
    .config_exec         (config_exec),
    .config_from_old     (config_from_old),
    .config_opcode       (config_opcode),
    .config_recent_mask  (config_recent_mask),
    .config_recent_index (config_recent_index),
    .config_aged_mask    (config_aged_mask),
    .config_aged_index   (config_aged_index),
    .slot_valid          (slot_valid),
    .slot_lane           (slot_lane),
    .slot_late           (slot_late),
    .slot_step           (slot_step),
    .l1_read_en          (l1_read_en),
    .l1_read_row         (l1_read_row),
    .leaf_look_en        (leaf_look_en),
    .leaf_look_row       (leaf_look_row),
    .beat_valid          (beat_valid),
    .beat_active         (beat_active),
    .window_busy         (window_busy)
  );

  logic                          root_write;
  logic [VOLUME_WIDTH-1:0]       root_volume;
  logic [MASK_WIDTH-1:0]         root_mask;
  logic [BANKS-1:0]              l1_bank_en;
  logic [BANKS*L1_ROW_WIDTH-1:0] l1_bank_row;
  logic [BANKS-1:0]              l1_bank_we;
  logic [MASK_WIDTH-1:0]         l1_bank_wdata;
  logic                          invalidate;

  svw_config u_config (
    .clk           (clk),
    .rst           (rst),
    .exec          (config_exec),
    .from_old      (config_from_old),
    .opcode        (config_opcode),
    .recent_mask   (config_recent_mask),
    .recent_index  (config_recent_index),
    .aged_mask     (config_aged_mask),
    .aged_index    (config_aged_index),
    .l1_read_en    (l1_read_en),
    .l1_read_row   (l1_read_row),
    .root_write    (root_write),
    .root_volume   (root_volume),
    .root_mask     (root_mask),
    .l1_bank_en    (l1_bank_en),
    .l1_bank_row   (l1_bank_row),
    .l1_bank_we    (l1_bank_we),
    .l1_bank_wdata (l1_bank_wdata),
    .invalidate    (invalidate),
    .drain_start   (drain_start)
  );

  // ==========================================================================
  // Slot pipeline
  // ==========================================================================
  // Stage s holds the slot payload at edge g+s after its grant in cycle g.
  // Stage 5 feeds the skip units, the fill requests, the touch sets and the
  // fresh clears in cycle g+6.

  localparam int STAGES = 5;

  logic [K-1:0]       stage_valid [1:STAGES];
  logic [K*3-1:0]     stage_lane  [1:STAGES];
  logic [K-1:0]       stage_late  [1:STAGES];
  lane_step_t [K-1:0] stage_step  [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= '0;
      end
    end else begin
      stage_valid[1] <= slot_valid;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  for (genvar k = 0; k < K; k++) begin : g_slot
    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
      logic       load;
      logic       gated_clock;
      logic [2:0] lane;
      logic       late;
      lane_step_t step;

      if (s == 1) begin : g_first
        assign load = slot_valid[k];
      end else begin : g_next
        assign load = stage_valid[s-1][k];
      end

      svw_clock_gate u_gate_stage (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clock)
      );

      if (s == 1) begin : g_first_hold
        always_ff @(posedge gated_clock) begin
          lane <= slot_lane[k*3 +: 3];
          late <= slot_late[k];
          step <= slot_step[k];
        end
      end else begin : g_next_hold
        always_ff @(posedge gated_clock) begin
          lane <= stage_lane[s-1][k*3 +: 3];
          late <= stage_late[s-1][k];
          step <= stage_step[s-1][k];
        end
      end

      assign stage_lane[s][k*3 +: 3] = lane;
      assign stage_late[s][k]        = late;
      assign stage_step[s][k]        = step;
    end
  end

  // Stage taps
  // The stages read by field are copied to plain packed arrays first,
  // because Icarus cannot select a member of a stage_step element.
  lane_step_t [K-1:0] root_step;
  lane_step_t [K-1:0] lane_step;
  lane_step_t [K-1:0] last_step;

  assign root_step = stage_step[1];
  assign lane_step = stage_step[3];
  assign last_step = stage_step[STAGES];

  // ==========================================================================
  // Root masks
  // ==========================================================================
  // The root bit is read in cycle g+2 from stage 1, after a root write of an
  // earlier packet and before that of a later one.

  logic [K*VOLUME_WIDTH-1:0]    root_read_volume;
  logic [K*BIT_INDEX_WIDTH-1:0] root_read_index;
  logic [K-1:0]                 root_read_bit;
  logic [K-1:0]                 root_bit_access;
  logic [K-1:0]                 root_bit_data;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      root_read_volume[k*VOLUME_WIDTH +: VOLUME_WIDTH]       = root_step[k].volume;
      root_read_index[k*BIT_INDEX_WIDTH +: BIT_INDEX_WIDTH]  = root_index(root_step[k].pos_x,
                                                                         root_step[k].pos_y,
                                                                         root_step[k].pos_z);
    end
  end

  svw_root u_root (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_en     (root_write),
    .write_volume (root_volume),
    .write_mask   (root_mask),
    .read_volume  (root_read_volume),
    .read_index   (root_read_index),
    .read_bit     (root_read_bit)
  );

  always_ff @(posedge clk) begin
    root_bit_access <= root_read_bit;
    root_bit_data   <= root_bit_access;
  end

  // ==========================================================================
  // Level-1 table
  // ==========================================================================

  logic [K*BANK_WIDTH-1:0]      l1_slot_bank;
  logic [K*BIT_INDEX_WIDTH-1:0] l1_slot_child_index;
  logic [K-1:0]                 child_bit;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      l1_slot_bank[k*BANK_WIDTH +: BANK_WIDTH]                 = l1_bank(slot_step[k].pos_x, slot_step[k].pos_y,
                                                                         slot_step[k].pos_z);
      l1_slot_child_index[k*BIT_INDEX_WIDTH +: BIT_INDEX_WIDTH] = child_index(slot_step[k].pos_x, slot_step[k].pos_y,
                                                                              slot_step[k].pos_z);
    end
  end

  svw_l1 u_l1 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bank_en          (l1_bank_en),
    .bank_row         (l1_bank_row),
    .bank_we          (l1_bank_we),
    .bank_wdata       (l1_bank_wdata),
    .slot_valid       (slot_valid),
    .slot_bank        (l1_slot_bank),
    .slot_child_index (l1_slot_child_index),
    .slot_child_bit   (child_bit)
  );

  // ==========================================================================
  // Leaf cache
  // ==========================================================================

  logic                               fill_en;
  logic [BANK_WIDTH-1:0]              fill_bank;
  logic [LEAF_ROW_WIDTH-1:0]          fill_row;
  logic [LEAF_WORD_WIDTH-1:0]         fill_word;
  logic [K-1:0]                       lane_hit;
  logic [K-1:0]                       lane_miss;
  logic [K*NODE_WIDTH-1:0]            lane_node;
  logic [K*BANK_WIDTH-1:0]            lane_leaf_bank;
  logic [K*LEAF_ROW_WIDTH-1:0]        lane_leaf_row;
  logic [BANKS*LEAF_WORD_WIDTH-1:0]   leaf_word;
  logic [BANKS-1:0]                   leaf_row_valid;
  logic [BANK_WIDTH-1:0]              status_bank;
  logic [LEAF_ROW_WIDTH-1:0]          status_row;
  logic                               status_fresh;
  logic                               fresh_set_valid;
  logic [BANK_WIDTH-1:0]              fresh_set_bank;
  logic [LEAF_ROW_WIDTH-1:0]          fresh_set_row;
  logic [BANKS-1:0]                   fresh_clear_valid;
  logic [BANKS*LEAF_ROW_WIDTH-1:0]    fresh_clear_row;
  logic                               fresh_clear_all;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      lane_node[k*NODE_WIDTH +: NODE_WIDTH]              = leaf_node(last_step[k].volume,
                                                                     last_step[k].pos_x,
                                                                     last_step[k].pos_y,
                                                                     last_step[k].pos_z);
      lane_leaf_bank[k*BANK_WIDTH +: BANK_WIDTH]         = leaf_bank(last_step[k].pos_x,
                                                                     last_step[k].pos_y,
                                                                     last_step[k].pos_z);
      lane_leaf_row[k*LEAF_ROW_WIDTH +: LEAF_ROW_WIDTH]  = leaf_row(last_step[k].pos_x,
                                                                    last_step[k].pos_y,
                                                                    last_step[k].pos_z);
    end
  end

  svw_leaf u_leaf (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .look_en           (leaf_look_en),
    .look_row          (leaf_look_row),
    .fill_en           (fill_en),
    .fill_bank         (fill_bank),
    .fill_row          (fill_row),
    .fill_word         (fill_word),
    .invalidate        (invalidate),
    .clr_valid         (lane_hit),
    .clr_bank          (lane_leaf_bank),
    .clr_row           (lane_leaf_row),
    .leaf_word         (leaf_word),
    .leaf_row_valid    (leaf_row_valid),
    .status_bank       (status_bank),
    .status_row        (status_row),
    .status_fresh      (status_fresh),
    .fresh_set_valid   (fresh_set_valid),
    .fresh_set_bank    (fresh_set_bank),
    .fresh_set_row     (fresh_set_row),
    .fresh_clear_valid (fresh_clear_valid),
    .fresh_clear_row   (fresh_clear_row),
    .fresh_clear_all   (fresh_clear_all)
  );

  // ==========================================================================
  // Lane units
  // ==========================================================================

  logic [K-1:0]             class_valid;
  logic [K*2-1:0]           class_level;
  logic [K-1:0]             add_valid;
  logic [K*2-1:0]           add_level;
  logic [K-1:0]             add_resident;
  logic [K-1:0]             add_retry;
  logic [K*BRICK_WIDTH-1:0] add_brick;
  logic [K-1:0]             skip_valid;
  logic [K*SKIP_WIDTH-1:0]  skip_distance;

  for (genvar k = 0; k < K; k++) begin : g_lane
    logic [1:0] lane_leaf_bank;
    logic [4:0] lane_leaf_tag;
    logic [5:0] lane_brick_index;

    assign lane_leaf_bank   = leaf_bank(lane_step[k].pos_x, lane_step[k].pos_y, lane_step[k].pos_z);
    assign lane_leaf_tag    = leaf_tag(lane_step[k].volume, lane_step[k].pos_x, lane_step[k].pos_y);
    assign lane_brick_index = brick_index(lane_step[k].pos_x, lane_step[k].pos_y, lane_step[k].pos_z);

    svw_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .in_valid          (stage_valid[3][k]),
      .in_root_bit       (root_bit_data[k]),
      .in_child_bit      (child_bit[k]),
      .in_leaf_bank      (lane_leaf_bank),
      .in_leaf_tag       (lane_leaf_tag),
      .in_brick_index    (lane_brick_index),
      .in_leaf_word      (leaf_word),
      .in_leaf_row_valid (leaf_row_valid),
      .cls_valid         (class_valid[k]),
      .cls_level         (class_level[k*2 +: 2]),
      .cls_resident      (),
      .cls_retry         (),
      .cls_hit           (lane_hit[k]),
      .cls_miss          (lane_miss[k]),
      .add_valid         (add_valid[k]),
      .add_level         (add_level[k*2 +: 2]),
      .add_resident      (add_resident[k]),
      .add_retry         (add_retry[k]),
      .add_brick         (add_brick[k*BRICK_WIDTH +: BRICK_WIDTH])
    );

    svw_skip u_skip (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (class_valid[k]),
      .in_level  (class_level[k*2 +: 2]),
      .in_pos_x  (last_step[k].pos_x),
      .in_pos_y  (last_step[k].pos_y),
      .in_pos_z  (last_step[k].pos_z),
      .in_rdir_x (last_step[k].rdir_x),
      .in_rdir_y (last_step[k].rdir_y),
      .in_rdir_z (last_step[k].rdir_z),
      .out_valid (skip_valid[k]),
      .out_skip  (skip_distance[k*SKIP_WIDTH +: SKIP_WIDTH])
    );
  end

  // ==========================================================================
  // Fill, touch and memory port
  // ==========================================================================

  logic                               fill_req_valid;
  logic [TAG_WIDTH-1:0]               fill_req_tag;
  logic [NODE_WIDTH-1:0]              fill_req_node;
  logic                               fill_req_take;
  logic                               touch_sweep;
  logic                               touch_req_valid;
  logic                               touch_req_last;
  logic [BANK_WIDTH+TOUCH_ROW_WIDTH-1:0] touch_req_row;
  logic [MASK_WIDTH-1:0]              touch_req_data;
  logic                               touch_req_take;
  logic                               touch_last_sent;
  logic                               pipeline_empty;

  svw_fill u_fill (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .sweep_busy        (touch_sweep),
    .leaf_busy         (leaf_look_en),
    .invalidate        (invalidate),
    .miss_valid        (lane_miss),
    .miss_node         (lane_node),
    .fill_en           (fill_en),
    .fill_bank         (fill_bank),
    .fill_row          (fill_row),
    .fill_word         (fill_word),
    .status_bank       (status_bank),
    .status_row        (status_row),
    .status_fresh      (status_fresh),
    .fresh_set_valid   (fresh_set_valid),
    .fresh_set_bank    (fresh_set_bank),
    .fresh_set_row     (fresh_set_row),
    .fresh_clear_valid (fresh_clear_valid),
    .fresh_clear_row   (fresh_clear_row),
    .fresh_clear_all   (fresh_clear_all),
    .fill_stall        (fill_stall),
    .req_valid         (fill_req_valid),
    .req_tag           (fill_req_tag),
    .req_node          (fill_req_node),
    .req_take          (fill_req_take),
    .m_fill_valid      (m_fill_valid),
    .m_fill_tag        (m_fill_tag),
    .m_fill_data       (m_fill_data[95:0]),
    .m_fill_credit     (m_fill_credit)
  );

  svw_touch u_touch (
    .clk            (clk),
    .rst            (rst),
    .set_valid      (lane_hit),
    .set_node       (lane_node),
    .drain_start    (drain_start),
    .pipeline_empty (pipeline_empty),
    .busy           (touch_busy),
    .sweep_busy     (touch_sweep),
    .req_valid      (touch_req_valid),
    .req_last       (touch_req_last),
    .req_row        (touch_req_row),
    .req_data       (touch_req_data),
    .req_take       (touch_req_take),
    .last_sent      (touch_last_sent)
  );

  svw_mport u_mport (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fill_req_valid  (fill_req_valid),
    .fill_req_tag    (fill_req_tag),
    .fill_req_node   (fill_req_node),
    .fill_req_take   (fill_req_take),
    .touch_req_valid (touch_req_valid),
    .touch_req_last  (touch_req_last),
    .touch_req_row   (touch_req_row),
    .touch_req_data  (touch_req_data),
    .touch_req_take  (touch_req_take),
    .touch_last_sent (touch_last_sent),
    .m_req_valid     (m_req_valid),
    .m_req_ready     (m_req_ready),
    .m_req_kind      (m_req_kind),
    .m_req_tag       (m_req_tag),
    .m_req_last      (m_req_last),
    .m_req_addr      (m_req_addr),
    .m_req_data      (m_req_data)
  );

  // ==========================================================================
  // Result
  // ==========================================================================
  // Lane number and grant cycle follow the slot one more stage, to line up
  // with the brick address register of the lane unit.

  logic [K*3-1:0] class_lane;
  logic [K-1:0]   class_late;

  always_ff @(posedge clk) begin
    class_lane <= stage_lane[STAGES];
    class_late <= stage_late[STAGES];
  end

  svw_result u_result (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_active    (beat_active),
    .window_busy    (window_busy),
    .lane_valid     (add_valid),
    .lane_number    (class_lane),
    .lane_late      (class_late),
    .lane_resident  (add_resident),
    .lane_retry     (add_retry),
    .lane_level     (add_level),
    .lane_brick     (add_brick),
    .skip_valid     (skip_valid),
    .skip_distance  (skip_distance),
    .r_valid        (r_valid),
    .r_active       (r_active),
    .r_resident     (r_resident),
    .r_retry        (r_retry),
    .r_level        (r_level),
    .r_brick        (r_brick),
    .r_skip         (r_skip),
    .pipeline_empty (pipeline_empty)
  );

endmodule
