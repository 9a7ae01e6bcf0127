// Tag-matching engine

module tme #(
  parameter int WILDCARD_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_phase,
  input  logic         arr_valid,
  input  logic [127:0] arr_data,
  output logic         arr_ready,
  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic        axi_clk;
  logic        core_rst;
  logic        axi_rst;
  logic        core_port_rst;
  logic        axi_core_rst;
  logic        axi_port_rst;
  logic        clocks_on;
  logic        clk_queue;
  logic        clk_lane0;
  logic        clk_lane1;
  logic        clk_wildcard;
  logic        clk_result;
  logic        clk_control;
  logic        engine_busy;
  logic        axi_pending;

  // Ingress
  logic        arrival_accept;
  logic [1:0]  arrival_count;
  logic        arrival_head_valid;
  logic [95:0] arrival_head_data;
  logic [1:0]  arrival_head_wait;
  logic        arrival_take;
  logic        post_accept;
  logic [1:0]  post_count;
  logic        post_head_valid;
  logic [95:0] post_head_data;
  logic [1:0]  post_head_wait;
  logic        post_take;

  // Hash stage
  logic        arrival_hs_valid;
  logic [8:0]  arrival_hs_bin;
  logic [95:0] arrival_hs_data;
  logic        post_hs_valid;
  logic [8:0]  post_hs_bin;
  logic [95:0] post_hs_data;

  // Dispatch
  logic        ds0_valid;
  logic        ds0_read;
  logic        ds0_first;
  logic [1:0]  ds0_kind;
  logic [4:0]  ds0_index;
  logic [7:0]  ds0_bin;
  logic [63:0] ds0_key;
  logic [31:0] ds0_data;
  logic [1:0]  ds0_flags;
  logic        ds1_valid;
  logic        ds1_read;
  logic        ds1_first;
  logic [1:0]  ds1_kind;
  logic [4:0]  ds1_index;
  logic [7:0]  ds1_bin;
  logic [63:0] ds1_key;
  logic [31:0] ds1_data;
  logic [1:0]  ds1_flags;
  logic        queue_busy;
  logic        ds_present;

  // Lane status
  logic        bank0_init_walking;
  logic        bank0_release_walking;
  logic        bank0_buffer_full;
  logic        bank0_post_block;
  logic [1:0]  bank0_buffer_valid;
  logic [7:0]  bank0_buffer_bin0;
  logic [7:0]  bank0_buffer_bin1;
  logic [2:0]  bank0_stage_valid;
  logic        bank0_rd_arrival;
  logic [63:0] bank0_rd_key;
  logic [7:0]  bank0_sl_bin;
  logic [15:0] bank0_sl_version;
  logic        bank0_busy;
  logic        bank1_init_walking;
  logic        bank1_release_walking;
  logic        bank1_buffer_full;
  logic        bank1_post_block;
  logic [1:0]  bank1_buffer_valid;
  logic [7:0]  bank1_buffer_bin0;
  logic [7:0]  bank1_buffer_bin1;
  logic [2:0]  bank1_stage_valid;
  logic        bank1_rd_arrival;
  logic [63:0] bank1_rd_key;
  logic [7:0]  bank1_sl_bin;
  logic [15:0] bank1_sl_version;
  logic        bank1_busy;

  // Commit stage of each lane
  logic        cm0_valid;
  logic        cm0_first;
  logic [1:0]  cm0_kind;
  logic [4:0]  cm0_index;
  logic [7:0]  cm0_bin;
  logic [63:0] cm0_key;
  logic [31:0] cm0_data;
  logic [1:0]  cm0_flags;
  logic [15:0] cm0_version;
  logic [15:0] cm0_version_next;
  logic        cm0_overflow;
  logic        cm0_full;
  logic        cm0_hit;
  logic [15:0] cm0_hit_sequence;
  logic [15:0] cm0_hit_handle;
  logic        cm1_valid;
  logic        cm1_first;
  logic [1:0]  cm1_kind;
  logic [4:0]  cm1_index;
  logic [7:0]  cm1_bin;
  logic [63:0] cm1_key;
  logic [31:0] cm1_data;
  logic [1:0]  cm1_flags;
  logic [15:0] cm1_version;
  logic [15:0] cm1_version_next;
  logic        cm1_overflow;
  logic        cm1_full;
  logic        cm1_hit;
  logic [15:0] cm1_hit_sequence;
  logic [15:0] cm1_hit_handle;

  // Commit actions
  logic        lane0_meta_write;
  logic        lane0_meta_return;
  logic        lane0_buffer_push;
  logic [15:0] lane0_buffer_sequence;
  logic        lane1_meta_write;
  logic        lane1_meta_return;
  logic        lane1_buffer_push;
  logic [15:0] lane1_buffer_sequence;
  logic        replay;
  logic [4:0]  replay_index;
  logic [1:0]  commit_count;
  logic        release_pending;
  logic        release_drained;
  logic        release_walk_start;
  logic        commit_busy;

  // Wildcard list
  logic        wild_first_valid;
  logic [4:0]  wild_first_index;
  logic [4:0]  wild_first_index_less;
  logic [15:0] wild_first_sequence;
  logic [15:0] wild_first_handle;
  logic        wild_second_valid;
  logic [4:0]  wild_second_index;
  logic [4:0]  wild_second_index_less;
  logic [15:0] wild_second_sequence;
  logic [15:0] wild_second_handle;
  logic [3:0]  wild_seen_version;
  logic [3:0]  wild_version;
  logic [4:0]  wild_count;
  logic        wild_full;
  logic        wild_insert;
  logic [63:0] wild_insert_key;
  logic [1:0]  wild_insert_flags;
  logic [15:0] wild_insert_sequence;
  logic [15:0] wild_insert_handle;
  logic        wild_remove;
  logic [4:0]  wild_remove_index;

  // Results
  logic        result_first_valid;
  logic [51:0] result_first_data;
  logic        result_second_valid;
  logic [51:0] result_second_data;
  logic [4:0]  result_count;
  logic        result_busy;

  // Control
  logic        core_idle;
  logic        hold;
  logic [11:0] live_posts;
  logic [15:0] next_sequence;
  logic [31:0] returned;
  logic [1:0]  arrivals_done;
  logic [1:0]  posts_done;
  logic [1:0]  matches_done;
  logic [1:0]  unexpected_done;
  logic [1:0]  returns_done;
  logic        replay_event;
  logic        window_event;
  logic        bin_full_event;
  logic        wild_full_event;
  logic        release_done;
  logic        release_refused;
  logic [71:0] active_seed;
  logic        wildcard_clear;
  logic        release_request;
  logic [31:0] release_count;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready;

  // Memory self-test
  logic        self_test_start;
  logic        self_test_running;
  logic        self_test_walk_start;
  logic [8:0]  self_test_result;
  logic [31:0] self_test_failure;
  logic [7:0]  test_mismatch;
  logic [7:0][6:0] test_mismatch_bit;
  logic        test_march;
  logic        test_access;
  logic        test_write;
  logic [7:0]  test_row;
  logic [1:0]  test_data;
  logic        test_check;
  logic [1:0]  test_expect;
  logic        test_meta_read;
  logic        test_meta_write;
  logic [6:0]  test_meta_row;
  logic [1:0]  test_meta_data;
  logic [1:0]  test_meta_mask;
  logic        test_meta_check;
  logic [1:0]  test_meta_expect;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 8'b0;

  // Reserved fields and scan inputs have no load
  logic unused_inputs;
  assign unused_inputs = ^{arr_data[127:96], post_data[127:82], scan_in, post_hs_data[95:82]};

  assign core_idle = arrival_count == 2'd0 && post_count == 2'd0 && !queue_busy;
  assign engine_busy = !core_idle || bank0_busy || bank1_busy || commit_busy || result_busy || self_test_running;

  clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .axi_phase    (axi_phase),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .engine_busy  (engine_busy),
    .axi_pending  (axi_pending),
    .axi_clk      (axi_clk),
    .core_rst     (core_rst),
    .axi_rst      (axi_rst),
    .core_port_rst (core_port_rst),
    .axi_core_rst (axi_core_rst),
    .axi_port_rst (axi_port_rst),
    .clocks_on    (clocks_on),
    .clk_queue    (clk_queue),
    .clk_lane0    (clk_lane0),
    .clk_lane1    (clk_lane1),
    .clk_wildcard (clk_wildcard),
    .clk_result   (clk_result),
    .clk_control  (clk_control)
  );

  // Ingress, the post first when both are accepted at one edge
  ingress_buffer u_arrival_buffer (
    .clk          (clk),
    .rst          (core_rst),
    .closed       (core_port_rst),
    .walking      (bank0_init_walking || bank1_init_walking || self_test_running),
    .in_valid     (arr_valid),
    .in_data      (arr_data[95:0]),
    .ready        (arr_ready),
    .accept       (arrival_accept),
    .other_accept (post_accept),
    .other_take   (post_take),
    .other_count  (post_count),
    .other_first  (1'b1),
    .count        (arrival_count),
    .head_valid   (arrival_head_valid),
    .head_data    (arrival_head_data),
    .head_wait    (arrival_head_wait),
    .take         (arrival_take)
  );

  ingress_buffer u_post_buffer (
    .clk          (clk),
    .rst          (core_rst),
    .closed       (core_port_rst),
    .walking      (bank0_init_walking || bank1_init_walking || self_test_running),
    .in_valid     (post_valid),
    .in_data      ({14'b0, post_data[81:0]}),
    .ready        (post_ready),
    .accept       (post_accept),
    .other_accept (arrival_accept),
    .other_take   (arrival_take),
    .other_count  (arrival_count),
    .other_first  (1'b0),
    .count        (post_count),
    .head_valid   (post_head_valid),
    .head_data    (post_head_data),
    .head_wait    (post_head_wait),
    .take         (post_take)
  );

  // Hash stage
  key_hash u_arrival_hash (
    .clk      (clk_queue),
    .rst      (core_rst),
    .take     (arrival_take),
    .data     (arrival_head_data),
    .seed     (active_seed),
    .hs_valid (arrival_hs_valid),
    .hs_bin   (arrival_hs_bin),
    .hs_data  (arrival_hs_data)
  );

  key_hash u_post_hash (
    .clk      (clk_queue),
    .rst      (core_rst),
    .take     (post_take),
    .data     (post_head_data),
    .seed     (active_seed),
    .hs_valid (post_hs_valid),
    .hs_bin   (post_hs_bin),
    .hs_data  (post_hs_data)
  );

  op_queue u_op_queue (
    .clk                (clk_queue),
    .rst                (core_rst),
    .clocks_on          (clocks_on),
    .arrival_head_valid (arrival_head_valid),
    .arrival_head_wait  (arrival_head_wait),
    .post_head_valid    (post_head_valid),
    .post_head_wait     (post_head_wait),
    .arrival_take       (arrival_take),
    .post_take          (post_take),
    .arrival_hs_valid   (arrival_hs_valid),
    .arrival_hs_bin     (arrival_hs_bin),
    .arrival_hs_data    (arrival_hs_data),
    .post_hs_valid      (post_hs_valid),
    .post_hs_bin        (post_hs_bin),
    .post_hs_data       (post_hs_data[81:0]),
    .lane0_walking      (bank0_init_walking || bank0_release_walking || self_test_running),
    .lane0_buffer_full  (bank0_buffer_full),
    .lane0_post_block   (bank0_post_block),
    .lane0_buffer_valid (bank0_buffer_valid),
    .lane0_buffer_bin0  (bank0_buffer_bin0),
    .lane0_buffer_bin1  (bank0_buffer_bin1),
    .lane0_stage_valid  (bank0_stage_valid),
    .lane1_walking      (bank1_init_walking || bank1_release_walking || self_test_running),
    .lane1_buffer_full  (bank1_buffer_full),
    .lane1_post_block   (bank1_post_block),
    .lane1_buffer_valid (bank1_buffer_valid),
    .lane1_buffer_bin0  (bank1_buffer_bin0),
    .lane1_buffer_bin1  (bank1_buffer_bin1),
    .lane1_stage_valid  (bank1_stage_valid),
    .result_count       (result_count),
    .replay             (replay),
    .replay_index       (replay_index),
    .commit_count       (commit_count),
    .release_request    (release_request),
    .release_pending    (release_pending),
    .release_drained    (release_drained),
    .lane0_valid        (ds0_valid),
    .lane0_read         (ds0_read),
    .lane0_first        (ds0_first),
    .lane0_kind         (ds0_kind),
    .lane0_index        (ds0_index),
    .lane0_bin          (ds0_bin),
    .lane0_key          (ds0_key),
    .lane0_data         (ds0_data),
    .lane0_flags        (ds0_flags),
    .lane1_valid        (ds1_valid),
    .lane1_read         (ds1_read),
    .lane1_first        (ds1_first),
    .lane1_kind         (ds1_kind),
    .lane1_index        (ds1_index),
    .lane1_bin          (ds1_bin),
    .lane1_key          (ds1_key),
    .lane1_data         (ds1_data),
    .lane1_flags        (ds1_flags),
    .present            (ds_present),
    .busy               (queue_busy)
  );

  // Bank lanes
  bank_lane u_bank0 (
    .clk                (clk_lane0),
    .rst                (core_rst),
    .scan_mode          (scan_mode),
    .ds_present         (ds_present),
    .ds_valid           (ds0_valid),
    .ds_read            (ds0_read),
    .ds_first           (ds0_first),
    .ds_kind            (ds0_kind),
    .ds_index           (ds0_index),
    .ds_bin             (ds0_bin),
    .ds_key             (ds0_key),
    .ds_data            (ds0_data),
    .ds_flags           (ds0_flags),
    .flush              (replay),
    .init_walking       (bank0_init_walking),
    .release_walking    (bank0_release_walking),
    .buffer_full        (bank0_buffer_full),
    .post_block         (bank0_post_block),
    .buffer_valid       (bank0_buffer_valid),
    .buffer_bin0        (bank0_buffer_bin0),
    .buffer_bin1        (bank0_buffer_bin1),
    .stage_valid        (bank0_stage_valid),
    .rd_arrival         (bank0_rd_arrival),
    .rd_key             (bank0_rd_key),
    .sl_bin             (bank0_sl_bin),
    .sl_version         (bank0_sl_version),
    .cm_valid           (cm0_valid),
    .cm_first           (cm0_first),
    .cm_kind            (cm0_kind),
    .cm_index           (cm0_index),
    .cm_bin             (cm0_bin),
    .cm_key             (cm0_key),
    .cm_data            (cm0_data),
    .cm_flags           (cm0_flags),
    .cm_version         (cm0_version),
    .cm_version_next    (cm0_version_next),
    .cm_overflow        (cm0_overflow),
    .cm_full            (cm0_full),
    .cm_hit             (cm0_hit),
    .cm_hit_sequence    (cm0_hit_sequence),
    .cm_hit_handle      (cm0_hit_handle),
    .meta_write         (lane0_meta_write),
    .meta_return        (lane0_meta_return),
    .buffer_push        (lane0_buffer_push),
    .buffer_sequence    (lane0_buffer_sequence),
    .release_walk_start (release_walk_start),
    .test_walk_start    (self_test_walk_start),
    .test_march         (test_march),
    .test_access        (test_access),
    .test_write         (test_write),
    .test_row           (test_row),
    .test_data          (test_data),
    .test_check         (test_check),
    .test_expect        (test_expect),
    .test_meta_read     (test_meta_read),
    .test_meta_write    (test_meta_write),
    .test_meta_row      (test_meta_row),
    .test_meta_data     (test_meta_data),
    .test_meta_mask     (test_meta_mask),
    .test_meta_check    (test_meta_check),
    .test_meta_expect   (test_meta_expect),
    .mismatch           (test_mismatch[3:0]),
    .mismatch_bit       (test_mismatch_bit[3:0]),
    .busy               (bank0_busy)
  );

  bank_lane u_bank1 (
    .clk                (clk_lane1),
    .rst                (core_rst),
    .scan_mode          (scan_mode),
    .ds_present         (ds_present),
    .ds_valid           (ds1_valid),
    .ds_read            (ds1_read),
    .ds_first           (ds1_first),
    .ds_kind            (ds1_kind),
    .ds_index           (ds1_index),
    .ds_bin             (ds1_bin),
    .ds_key             (ds1_key),
    .ds_data            (ds1_data),
    .ds_flags           (ds1_flags),
    .flush              (replay),
    .init_walking       (bank1_init_walking),
    .release_walking    (bank1_release_walking),
    .buffer_full        (bank1_buffer_full),
    .post_block         (bank1_post_block),
    .buffer_valid       (bank1_buffer_valid),
    .buffer_bin0        (bank1_buffer_bin0),
    .buffer_bin1        (bank1_buffer_bin1),
    .stage_valid        (bank1_stage_valid),
    .rd_arrival         (bank1_rd_arrival),
    .rd_key             (bank1_rd_key),
    .sl_bin             (bank1_sl_bin),
    .sl_version         (bank1_sl_version),
    .cm_valid           (cm1_valid),
    .cm_first           (cm1_first),
    .cm_kind            (cm1_kind),
    .cm_index           (cm1_index),
    .cm_bin             (cm1_bin),
    .cm_key             (cm1_key),
    .cm_data            (cm1_data),
    .cm_flags           (cm1_flags),
    .cm_version         (cm1_version),
    .cm_version_next    (cm1_version_next),
    .cm_overflow        (cm1_overflow),
    .cm_full            (cm1_full),
    .cm_hit             (cm1_hit),
    .cm_hit_sequence    (cm1_hit_sequence),
    .cm_hit_handle      (cm1_hit_handle),
    .meta_write         (lane1_meta_write),
    .meta_return        (lane1_meta_return),
    .buffer_push        (lane1_buffer_push),
    .buffer_sequence    (lane1_buffer_sequence),
    .release_walk_start (release_walk_start),
    .test_walk_start    (self_test_walk_start),
    .test_march         (test_march),
    .test_access        (test_access),
    .test_write         (test_write),
    .test_row           (test_row),
    .test_data          (test_data),
    .test_check         (test_check),
    .test_expect        (test_expect),
    .test_meta_read     (test_meta_read),
    .test_meta_write    (test_meta_write),
    .test_meta_row      (test_meta_row),
    .test_meta_data     (test_meta_data),
    .test_meta_mask     (test_meta_mask),
    .test_meta_check    (test_meta_check),
    .test_meta_expect   (test_meta_expect),
    .mismatch           (test_mismatch[7:4]),
    .mismatch_bit       (test_mismatch_bit[7:4]),
    .busy               (bank1_busy)
  );

  wildcard_list #(
    .WILDCARD_DEPTH (WILDCARD_DEPTH)
  ) u_wildcard_list (
    .clk               (clk_wildcard),
    .rst               (core_rst),
    .lane0_arrival     (bank0_rd_arrival),
    .lane0_key         (bank0_rd_key),
    .lane1_arrival     (bank1_rd_arrival),
    .lane1_key         (bank1_rd_key),
    .first_valid       (wild_first_valid),
    .first_index       (wild_first_index),
    .first_index_less  (wild_first_index_less),
    .first_sequence    (wild_first_sequence),
    .first_handle      (wild_first_handle),
    .second_valid      (wild_second_valid),
    .second_index      (wild_second_index),
    .second_index_less (wild_second_index_less),
    .second_sequence   (wild_second_sequence),
    .second_handle     (wild_second_handle),
    .seen_version      (wild_seen_version),
    .version           (wild_version),
    .insert            (wild_insert),
    .insert_key        (wild_insert_key),
    .insert_flags      (wild_insert_flags),
    .insert_sequence   (wild_insert_sequence),
    .insert_handle     (wild_insert_handle),
    .remove            (wild_remove),
    .remove_index      (wild_remove_index),
    .clear             (wildcard_clear),
    .count             (wild_count),
    .full              (wild_full)
  );

  match_commit u_match_commit (
    .clk                   (clk_wildcard),
    .rst                   (core_rst),
    .lane0_valid           (cm0_valid),
    .lane0_first           (cm0_first),
    .lane0_kind            (cm0_kind),
    .lane0_index           (cm0_index),
    .lane0_bin             (cm0_bin),
    .lane0_key             (cm0_key),
    .lane0_data            (cm0_data),
    .lane0_flags           (cm0_flags),
    .lane0_version         (cm0_version),
    .lane0_version_next    (cm0_version_next),
    .lane0_overflow        (cm0_overflow),
    .lane0_full            (cm0_full),
    .lane0_hit             (cm0_hit),
    .lane0_hit_sequence    (cm0_hit_sequence),
    .lane0_hit_handle      (cm0_hit_handle),
    .lane0_sl_bin          (bank0_sl_bin),
    .lane0_sl_version      (bank0_sl_version),
    .lane1_valid           (cm1_valid),
    .lane1_first           (cm1_first),
    .lane1_kind            (cm1_kind),
    .lane1_index           (cm1_index),
    .lane1_bin             (cm1_bin),
    .lane1_key             (cm1_key),
    .lane1_data            (cm1_data),
    .lane1_flags           (cm1_flags),
    .lane1_version         (cm1_version),
    .lane1_version_next    (cm1_version_next),
    .lane1_overflow        (cm1_overflow),
    .lane1_full            (cm1_full),
    .lane1_hit             (cm1_hit),
    .lane1_hit_sequence    (cm1_hit_sequence),
    .lane1_hit_handle      (cm1_hit_handle),
    .lane1_sl_bin          (bank1_sl_bin),
    .lane1_sl_version      (bank1_sl_version),
    .first_valid           (wild_first_valid),
    .first_index           (wild_first_index),
    .first_index_less      (wild_first_index_less),
    .first_sequence        (wild_first_sequence),
    .first_handle          (wild_first_handle),
    .second_valid          (wild_second_valid),
    .second_index          (wild_second_index),
    .second_index_less     (wild_second_index_less),
    .second_sequence       (wild_second_sequence),
    .second_handle         (wild_second_handle),
    .seen_version          (wild_seen_version),
    .list_version          (wild_version),
    .list_count            (wild_count),
    .list_full             (wild_full),
    .list_insert           (wild_insert),
    .insert_key            (wild_insert_key),
    .insert_flags          (wild_insert_flags),
    .insert_sequence       (wild_insert_sequence),
    .insert_handle         (wild_insert_handle),
    .list_remove           (wild_remove),
    .remove_index          (wild_remove_index),
    .lane0_meta_write      (lane0_meta_write),
    .lane0_meta_return     (lane0_meta_return),
    .lane0_buffer_push     (lane0_buffer_push),
    .lane0_buffer_sequence (lane0_buffer_sequence),
    .lane1_meta_write      (lane1_meta_write),
    .lane1_meta_return     (lane1_meta_return),
    .lane1_buffer_push     (lane1_buffer_push),
    .lane1_buffer_sequence (lane1_buffer_sequence),
    .replay                (replay),
    .replay_index          (replay_index),
    .commit_count          (commit_count),
    .result_first_valid    (result_first_valid),
    .result_first_data     (result_first_data),
    .result_second_valid   (result_second_valid),
    .result_second_data    (result_second_data),
    .wildcard_clear        (wildcard_clear),
    .release_request       (release_request),
    .release_count         (release_count),
    .release_drained       (release_drained),
    .release_pending       (release_pending),
    .release_walk_start    (release_walk_start),
    .release_done          (release_done),
    .release_refused       (release_refused),
    .hold                  (hold),
    .live_posts            (live_posts),
    .next_sequence         (next_sequence),
    .returned              (returned),
    .arrivals_done         (arrivals_done),
    .posts_done            (posts_done),
    .matches_done          (matches_done),
    .unexpected_done       (unexpected_done),
    .returns_done          (returns_done),
    .replay_event          (replay_event),
    .window_event          (window_event),
    .bin_full_event        (bin_full_event),
    .wild_full_event       (wild_full_event),
    .busy                  (commit_busy)
  );

  result_queue u_result_queue (
    .clk          (clk_result),
    .rst          (core_rst),
    .closed       (core_port_rst),
    .first_valid  (result_first_valid),
    .first_data   (result_first_data),
    .second_valid (result_second_valid),
    .second_data  (result_second_data),
    .res_ready    (res_ready),
    .valid        (res_valid),
    .res_data     (res_data),
    .count        (result_count),
    .busy         (result_busy)
  );

  // Check the ports in reset and during the initialization walk, from the cycle in which the synchronized reset
  // is asserted, whose closing edge is the first at which the ingress and result registers are cleared
  assert property (@(posedge clk) core_rst || bank0_init_walking || bank1_init_walking
    |-> !arr_ready && !post_ready && !res_valid);

  // Check the AXI4-Lite port in its own reset, and its readies in the core reset as axi_clk sees it: no request is
  // taken at an axi_clk edge at which the core is in reset
  assert property (@(posedge axi_clk) axi_rst
    |-> !s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid);
  assert property (@(posedge axi_clk) axi_core_rst |-> !s_axi_awready && !s_axi_wready && !s_axi_arready);
  assert property (@(posedge axi_clk) core_rst |-> !s_axi_awready && !s_axi_wready && !s_axi_arready);

  // Control port
  axi_slave u_axi_slave (
    .clk             (axi_clk),
    .rst             (axi_rst),
    .port_closed     (axi_port_rst),
    .core_closed     (axi_core_rst),
    .awvalid         (s_axi_awvalid),
    .awready_out     (s_axi_awready),
    .awaddr          (s_axi_awaddr),
    .wvalid          (s_axi_wvalid),
    .wready_out      (s_axi_wready),
    .wdata           (s_axi_wdata),
    .wstrb           (s_axi_wstrb),
    .bvalid_out      (s_axi_bvalid),
    .bready          (s_axi_bready),
    .bresp           (s_axi_bresp),
    .arvalid         (s_axi_arvalid),
    .arready_out     (s_axi_arready),
    .araddr          (s_axi_araddr),
    .rvalid_out      (s_axi_rvalid),
    .rready          (s_axi_rready),
    .rdata           (s_axi_rdata),
    .rresp           (s_axi_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_ready      (core_ready),
    .axi_pending     (axi_pending)
  );

  control_registers #(
    .WILDCARD_DEPTH (WILDCARD_DEPTH)
  ) u_control_registers (
    .clk             (clk_control),
    .rst             (core_rst),
    .core_idle       (core_idle),
    .hold            (hold),
    .init_walk       (bank0_init_walking || bank1_init_walking),
    .release_walk    (bank0_release_walking || bank1_release_walking),
    .live_posts      (live_posts),
    .wildcard_live   (wild_count),
    .next_sequence   (next_sequence),
    .returned        (returned),
    .arrivals_done   (arrivals_done),
    .posts_done      (posts_done),
    .matches_done    (matches_done),
    .unexpected_done (unexpected_done),
    .returns_done    (returns_done),
    .replay_event    (replay_event),
    .window_event    (window_event),
    .bin_full_event  (bin_full_event),
    .wild_full_event (wild_full_event),
    .release_done    (release_done),
    .release_refused (release_refused),
    .results_waiting (result_busy),
    .self_test_running (self_test_running),
    .self_test_result  (self_test_result),
    .self_test_failure (self_test_failure),
    .self_test_start   (self_test_start),
    .active_seed     (active_seed),
    .wildcard_clear  (wildcard_clear),
    .release_request (release_request),
    .release_count   (release_count),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_ready      (core_ready)
  );

  // Memory self-test
  memory_bist u_memory_bist (
    .clk              (clk_control),
    .rst              (core_rst),
    .start            (self_test_start),
    .lanes_quiet      (!bank0_busy && !bank1_busy && !commit_busy),
    .walking          (bank0_init_walking || bank1_init_walking),
    .mismatch         (test_mismatch),
    .mismatch_bit     (test_mismatch_bit),
    .running          (self_test_running),
    .walk_start       (self_test_walk_start),
    .result           (self_test_result),
    .first_failure    (self_test_failure),
    .test_march       (test_march),
    .test_access      (test_access),
    .test_write       (test_write),
    .test_row         (test_row),
    .test_data        (test_data),
    .test_check       (test_check),
    .test_expect      (test_expect),
    .test_meta_read   (test_meta_read),
    .test_meta_write  (test_meta_write),
    .test_meta_row    (test_meta_row),
    .test_meta_data   (test_meta_data),
    .test_meta_mask   (test_meta_mask),
    .test_meta_check  (test_meta_check),
    .test_meta_expect (test_meta_expect)
  );

endmodule
