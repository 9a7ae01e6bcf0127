// Match and commit

module match_commit (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane0_valid,
  input  logic        lane0_first,
  input  logic [1:0]  lane0_kind,
  input  logic [4:0]  lane0_index,
  input  logic [7:0]  lane0_bin,
  input  logic [63:0] lane0_key,
  input  logic [31:0] lane0_data,
  input  logic [1:0]  lane0_flags,
  input  logic [15:0] lane0_version,
  input  logic [15:0] lane0_version_next,
  input  logic        lane0_overflow,
  input  logic        lane0_full,
  input  logic        lane0_hit,
  input  logic [15:0] lane0_hit_sequence,
  input  logic [15:0] lane0_hit_handle,
  input  logic [7:0]  lane0_sl_bin,
  input  logic [15:0] lane0_sl_version,
  input  logic        lane1_valid,
  input  logic        lane1_first,
  input  logic [1:0]  lane1_kind,
  input  logic [4:0]  lane1_index,
  input  logic [7:0]  lane1_bin,
  input  logic [63:0] lane1_key,
  input  logic [31:0] lane1_data,
  input  logic [1:0]  lane1_flags,
  input  logic [15:0] lane1_version,
  input  logic [15:0] lane1_version_next,
  input  logic        lane1_overflow,
  input  logic        lane1_full,
  input  logic        lane1_hit,
  input  logic [15:0] lane1_hit_sequence,
  input  logic [15:0] lane1_hit_handle,
  input  logic [7:0]  lane1_sl_bin,
  input  logic [15:0] lane1_sl_version,
  input  logic        first_valid,
  input  logic [4:0]  first_index,
  input  logic [4:0]  first_index_less,
  input  logic [15:0] first_sequence,
  input  logic [15:0] first_handle,
  input  logic        second_valid,
  input  logic [4:0]  second_index,
  input  logic [4:0]  second_index_less,
  input  logic [15:0] second_sequence,
  input  logic [15:0] second_handle,
  input  logic [3:0]  seen_version,
  input  logic [3:0]  list_version,
  input  logic [4:0]  list_count,
  input  logic        list_full,
  output logic        list_insert,
  output logic [63:0] insert_key,
  output logic [1:0]  insert_flags,
  output logic [15:0] insert_sequence,
  output logic [15:0] insert_handle,
  output logic        list_remove,
  output logic [4:0]  remove_index,
  output logic        lane0_meta_write,
  output logic        lane0_meta_return,
  output logic        lane0_buffer_push,
  output logic [15:0] lane0_buffer_sequence,
  output logic        lane1_meta_write,
  output logic        lane1_meta_return,
  output logic        lane1_buffer_push,
  output logic [15:0] lane1_buffer_sequence,
  output logic        replay,
  output logic [4:0]  replay_index,
  output logic [1:0]  commit_count,
  output logic        result_first_valid,
  output logic [51:0] result_first_data,
  output logic        result_second_valid,
  output logic [51:0] result_second_data,
  input  logic        wildcard_clear,
  input  logic        release_request,
  input  logic [31:0] release_count,
  input  logic        release_drained,
  output logic        release_pending,
  output logic        release_walk_start,
  output logic        release_done,
  output logic        release_refused,
  output logic        hold,
  output logic [11:0] live_posts,
  output logic [15:0] next_sequence,
  output logic [31:0] returned,
  output logic [1:0]  arrivals_done,
  output logic [1:0]  posts_done,
  output logic [1:0]  matches_done,
  output logic [1:0]  unexpected_done,
  output logic [1:0]  returns_done,
  output logic        replay_event,
  output logic        window_event,
  output logic        bin_full_event,
  output logic        wild_full_event,
  output logic        busy
);

  localparam logic [1:0] ARRIVAL = 2'd0;
  localparam logic [1:0] FULL_POST = 2'd1;
  localparam logic [1:0] WILD_POST = 2'd2;

  // Lane views
  logic        valid       [2];
  logic [1:0]  kind        [2];
  logic [4:0]  index       [2];
  logic [7:0]  bin         [2];
  logic [63:0] key         [2];
  logic [31:0] data        [2];
  logic [1:0]  flags       [2];
  logic [15:0] version     [2];
  logic [15:0] version_next [2];
  logic        overflow    [2];
  logic        bin_full    [2];

  // Version window, newest first
  logic        window_valid   [2][3];
  logic [7:0]  window_bin     [2][3];
  logic [15:0] window_version [2][3];

  // Live posts per eighth of the sequence space
  logic [11:0] bin_live  [8];
  logic [4:0]  wild_live [8];
  logic [2:0]  bin_small  [8];
  logic [2:0]  wild_small [8];
  logic [7:0]  eighth_open;
  logic [7:0]  eighth_last;
  logic [1:0]  bin_grow    [8];
  logic        bin_shrink  [8];
  logic        wild_grow   [8];
  logic        wild_shrink [8];

  // Changes of the last commit, not yet in the counts
  logic        grow_valid  [2];
  logic        grow_wild   [2];
  logic [2:0]  grow_eighth [2];
  logic        shrink_valid;
  logic        shrink_wild;
  logic [2:0]  shrink_eighth;
  logic [1:0]  grow_pending;
  logic [1:0]  returned_pending;
  logic [11:0] live_count;
  logic [31:0] returned_count;

  logic        wild_overflow;
  logic        remove_last_valid;
  logic [4:0]  remove_last_index;

  logic        older;
  logic [7:0]  sl_bin     [2];
  logic [15:0] sl_version [2];
  logic        early_version [2];
  logic        early_row  [2];
  logic        stale      [2];
  logic        hazard     [2];
  logic        replay_own [2];
  logic        commit     [2];
  logic        is_older   [2];
  logic        older_replays;

  logic [15:0] next_plus_one;
  logic [15:0] next_plus_two;
  logic        closed_now;
  logic        closed_after;
  logic        last_now;

  logic        is_post          [2];
  logic        full             [2];
  logic        lead_returned    [2];
  logic        lead_inserted    [2];
  logic        post_returned    [2];
  logic        post_window      [2];
  logic [15:0] post_sequence    [2];
  logic        inserted         [2];
  logic        returned_post    [2];
  logic        first_return     [2];
  logic        first_wildcard;
  logic        hold_before;
  logic        capacity_event;

  logic        arrival_lane;
  logic        arrival_valid;
  logic        arrival_commit;
  logic        arrival_younger;
  logic        use_second;
  logic        wild_valid;
  logic [2:0]  wild_eighth;
  logic [15:0] wild_handle;
  logic [4:0]  wild_index_raw;
  logic [4:0]  wild_index_less;
  logic [4:0]  wild_index;
  logic        bin_hit;
  logic [15:0] bin_sequence;
  logic [15:0] bin_handle;
  logic        bin_older;
  logic        bin_wins;
  logic        wild_wins;
  logic        matched;
  logic        firmware_flag;
  logic [15:0] winner_handle;
  logic [2:0]  removed_eighth;

  logic        result_valid [2];
  logic [51:0] result_data  [2];

  logic [1:0]  insert_total;
  logic [1:0]  return_total;
  logic [1:0]  post_total;
  logic        release_match;
  logic        window_any;
  logic        events_any;


  always_comb begin
    valid[0] = lane0_valid;
    kind[0] = lane0_kind;
    index[0] = lane0_index;
    bin[0] = lane0_bin;
    key[0] = lane0_key;
    data[0] = lane0_data;
    flags[0] = lane0_flags;
    version[0] = lane0_version;
    version_next[0] = lane0_version_next;
    overflow[0] = lane0_overflow;
    bin_full[0] = lane0_full;
    valid[1] = lane1_valid;
    kind[1] = lane1_kind;
    index[1] = lane1_index;
    bin[1] = lane1_bin;
    key[1] = lane1_key;
    data[1] = lane1_data;
    flags[1] = lane1_flags;
    version[1] = lane1_version;
    version_next[1] = lane1_version_next;
    overflow[1] = lane1_overflow;
    bin_full[1] = lane1_full;
    sl_bin[0] = lane0_sl_bin;
    sl_bin[1] = lane1_sl_bin;
    sl_version[0] = lane0_sl_version;
    sl_version[1] = lane1_sl_version;
  end

  // Find the older lane
  assign older = lane1_valid && lane1_first;
  assign is_older[0] = !older;
  assign is_older[1] = older;

  // Check that a pair holds two neighbours in queue order
  always_ff @(posedge clk) begin
    if (!rst && lane0_valid && lane1_valid) begin
      assert (lane0_first != lane1_first);
      assert (index[!older] == index[older] + 5'd1);
    end
  end

  // Check the sequence window at the next number and the one after
  assign next_plus_one = next_sequence + 16'd1;
  assign next_plus_two = next_sequence + 16'd2;

  // The counts lag one commit behind, so the window sees them with the
  // recorded changes added. This keeps the decisions out of the counters.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic bin_zero;
      logic bin_one;
      logic wild_zero;
      logic wild_one;
      bin_grow[e] = {1'b0, grow_valid[0] && !grow_wild[0] && grow_eighth[0] == e[2:0]}
                  + {1'b0, grow_valid[1] && !grow_wild[1] && grow_eighth[1] == e[2:0]};
      bin_shrink[e] = shrink_valid && !shrink_wild && shrink_eighth == e[2:0];
      wild_grow[e] = (grow_valid[0] && grow_wild[0] && grow_eighth[0] == e[2:0])
                  || (grow_valid[1] && grow_wild[1] && grow_eighth[1] == e[2:0]);
      wild_shrink[e] = shrink_valid && shrink_wild && shrink_eighth == e[2:0];
      bin_zero = (bin_grow[e] == 2'd0 && !bin_shrink[e] && bin_small[e][0])
              || (bin_grow[e] == 2'd0 && bin_shrink[e] && bin_small[e][1])
              || (bin_grow[e] == 2'd1 && bin_shrink[e] && bin_small[e][0]);
      bin_one = (bin_grow[e] == 2'd0 && !bin_shrink[e] && bin_small[e][1])
             || (bin_grow[e] == 2'd0 && bin_shrink[e] && bin_small[e][2])
             || (bin_grow[e] == 2'd1 && !bin_shrink[e] && bin_small[e][0])
             || (bin_grow[e] == 2'd1 && bin_shrink[e] && bin_small[e][1])
             || (bin_grow[e] == 2'd2 && bin_shrink[e] && bin_small[e][0]);
      wild_zero = (!wild_grow[e] && !wild_shrink[e] && wild_small[e][0])
               || (!wild_grow[e] && wild_shrink[e] && wild_small[e][1])
               || (wild_grow[e] && wild_shrink[e] && wild_small[e][0]);
      wild_one = (!wild_grow[e] && !wild_shrink[e] && wild_small[e][1])
              || (!wild_grow[e] && wild_shrink[e] && wild_small[e][2])
              || (wild_grow[e] && !wild_shrink[e] && wild_small[e][0])
              || (wild_grow[e] && wild_shrink[e] && wild_small[e][1]);
      eighth_open[e] = bin_zero && wild_zero;
      eighth_last[e] = (bin_one && wild_zero) || (bin_zero && wild_one);
    end
  end

  assign closed_now = !eighth_open[{!next_sequence[15], next_sequence[14:13]}];
  assign closed_after = !eighth_open[{!next_plus_one[15], next_plus_one[14:13]}];
  assign last_now = eighth_last[{!next_sequence[15], next_sequence[14:13]}];

  // Check the two older window entries while the operation is in SL
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      early_version[l] <= window_valid[l][0] && window_bin[l][0] == sl_bin[l] && window_version[l][0] != sl_version[l];
      // The oldest entry wrote the meta memory at the edge of the read, so
      // the whole row read is undefined if it shares the row.
      early_row[l] <= window_valid[l][1] && window_bin[l][1][7:1] == sl_bin[l][7:1];
    end
  end

  // Check the versions against the newest commit at CM
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic newest_differs;
      if (window_valid[l][0] && window_bin[l][0] == bin[l]) begin
        newest_differs = window_version[l][0] != version[l];
      end else begin
        newest_differs = early_version[l];
      end
      stale[l] = kind[l] != WILD_POST && (newest_differs || early_row[l]);
    end
  end

  // A post behind an arrival in the same cycle replays when the arrival may
  // free the last live post of the eighth that closes its window.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      hazard[l] = !is_older[l] && kind[l] != ARRIVAL && valid[1 - l] && kind[1 - l] == ARRIVAL
               && last_now && !hold;
      replay_own[l] = valid[l] && (stale[l] || hazard[l] || (kind[l] == ARRIVAL && seen_version != list_version));
    end
  end

  assign older_replays = replay_own[older];
  assign replay = replay_own[0] || replay_own[1];
  assign replay_index = older_replays ? index[older] : index[!older];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      commit[l] = valid[l] && !replay_own[l] && !(!is_older[l] && older_replays);
    end
  end

  assign commit_count = {1'b0, commit[0]} + {1'b0, commit[1]};

  // Commit the younger lane only behind the older one
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(commit[!older] && valid[older] && !commit[older]));
    end
  end

  // Replay every read that met a meta write of its row
  // The read at the end of DS and the write at the end of CM three cycles
  // earlier share an edge, and the macro returns undefined data for it.
  assert property (@(posedge clk) disable iff (rst)
    lane0_valid && lane0_kind != WILD_POST && $past(lane0_meta_write, 3) && $past(lane0_bin[7:1], 3) == lane0_bin[7:1]
    |-> !commit[0]);

  assert property (@(posedge clk) disable iff (rst)
    lane1_valid && lane1_kind != WILD_POST && $past(lane1_meta_write, 3) && $past(lane1_bin[7:1], 3) == lane1_bin[7:1]
    |-> !commit[1]);

  // Decide each post, first as the older lane, then as the younger one
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      is_post[l] = kind[l] != ARRIVAL;
      full[l] = kind[l] == WILD_POST ? list_full : bin_full[l];
      lead_returned[l] = commit[l] && is_post[l] && (hold || closed_now || full[l]);
      lead_inserted[l] = commit[l] && is_post[l] && !(hold || closed_now || full[l]);
    end
    for (int l = 0; l < 2; l++) begin
      if (is_older[l]) begin
        post_returned[l] = hold || closed_now || full[l];
        post_window[l] = !hold && closed_now;
        post_sequence[l] = next_sequence;
      end else begin
        post_returned[l] = hold || lead_returned[1 - l] || (lead_inserted[1 - l] ? closed_after : closed_now) || full[l];
        post_window[l] = !(hold || lead_returned[1 - l]) && (lead_inserted[1 - l] ? closed_after : closed_now);
        post_sequence[l] = lead_inserted[1 - l] ? next_plus_one : next_sequence;
      end
      inserted[l] = commit[l] && is_post[l] && !post_returned[l];
      returned_post[l] = commit[l] && is_post[l] && post_returned[l];
    end
    for (int l = 0; l < 2; l++) begin
      first_return[l] = returned_post[l] && (is_older[l] || !returned_post[1 - l]);
    end
  end

  // Match the arrival
  assign arrival_lane = lane1_valid && lane1_kind == ARRIVAL;
  assign arrival_valid = valid[arrival_lane] && kind[arrival_lane] == ARRIVAL;
  assign arrival_commit = arrival_valid && commit[arrival_lane];
  assign arrival_younger = !is_older[arrival_lane];

  // Correct the wildcard hits for the removal made by the previous commit
  assign use_second = remove_last_valid && first_index == remove_last_index;
  assign wild_valid = use_second ? second_valid : first_valid;
  assign wild_eighth = use_second ? second_sequence[15:13] : first_sequence[15:13];
  assign wild_handle = use_second ? second_handle : first_handle;
  assign wild_index_raw = use_second ? second_index : first_index;
  assign wild_index_less = use_second ? second_index_less : first_index_less;
  assign wild_index = (remove_last_valid && wild_index_raw > remove_last_index) ? wild_index_less : wild_index_raw;

  assign bin_hit = arrival_lane ? lane1_hit : lane0_hit;
  assign bin_sequence = arrival_lane ? lane1_hit_sequence : lane0_hit_sequence;
  assign bin_handle = arrival_lane ? lane1_hit_handle : lane0_hit_handle;
  assign bin_older = use_second ? sequence_older(bin_sequence, second_sequence) : sequence_older(bin_sequence, first_sequence);
  assign bin_wins = bin_hit && (!wild_valid || bin_older);
  assign wild_wins = wild_valid && !bin_wins;
  assign matched = bin_hit || wild_valid;
  assign winner_handle = bin_wins ? bin_handle : wild_handle;
  assign removed_eighth = bin_wins ? bin_sequence[15:13] : wild_eighth;
  // Check the removal correction
  always_ff @(posedge clk) begin
    if (!rst && list_remove) begin
      assert (!(remove_last_valid && wild_index_raw == remove_last_index));
      assert (remove_index == ((remove_last_valid && wild_index_raw > remove_last_index) ? wild_index_raw - 5'd1 : wild_index_raw));
    end
  end

  assign firmware_flag = hold || wild_overflow || overflow[arrival_lane]
                      || (arrival_younger && lead_returned[!arrival_lane]);

  // Drive the lanes
  always_comb begin
    lane0_meta_write = commit[0] && (kind[0] == FULL_POST || (kind[0] == ARRIVAL && bin_wins));
    lane1_meta_write = commit[1] && (kind[1] == FULL_POST || (kind[1] == ARRIVAL && bin_wins));
    lane0_meta_return = kind[0] != ARRIVAL && post_returned[0];
    lane1_meta_return = kind[1] != ARRIVAL && post_returned[1];
    lane0_buffer_push = inserted[0] && kind[0] == FULL_POST;
    lane1_buffer_push = inserted[1] && kind[1] == FULL_POST;
    lane0_buffer_sequence = post_sequence[0];
    lane1_buffer_sequence = post_sequence[1];
  end

  // Drive the wildcard list
  always_comb begin
    logic wild_lane;
    wild_lane = lane1_valid && lane1_kind == WILD_POST;
    list_insert = inserted[wild_lane] && kind[wild_lane] == WILD_POST;
    insert_key = key[wild_lane];
    insert_flags = flags[wild_lane];
    insert_sequence = post_sequence[wild_lane];
    insert_handle = data[wild_lane][15:0];
    list_remove = arrival_commit && wild_wins;
    remove_index = wild_index;
  end

  // Form the results
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (kind[l] == ARRIVAL) begin
        result_valid[l] = commit[l];
        result_data[l] = {!matched && firmware_flag, matched && wild_wins, 1'b0, !matched, data[l],
                          matched ? winner_handle : 16'd0};
      end else begin
        result_valid[l] = returned_post[l];
        result_data[l] = {1'b0, kind[l] == WILD_POST, 2'd2, 32'd0, data[l][15:0]};
      end
    end
  end

  assign result_first_valid = result_valid[older] || result_valid[!older];
  assign result_first_data = result_valid[older] ? result_data[older] : result_data[!older];
  assign result_second_valid = result_valid[older] && result_valid[!older];
  assign result_second_data = result_data[!older];

  // Count the changes
  assign insert_total = {1'b0, inserted[0]} + {1'b0, inserted[1]};
  assign return_total = {1'b0, returned_post[0]} + {1'b0, returned_post[1]};
  assign post_total = {1'b0, commit[0] && is_post[0]} + {1'b0, commit[1] && is_post[1]};

  // Record the changes for the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      grow_valid[0] <= 1'b0;
      grow_valid[1] <= 1'b0;
      shrink_valid <= 1'b0;
      returned_pending <= 2'd0;
    end else begin
      grow_valid[0] <= inserted[0];
      grow_valid[1] <= inserted[1];
      shrink_valid <= arrival_commit && matched;
      returned_pending <= return_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      grow_wild[l] <= kind[l] == WILD_POST;
      grow_eighth[l] <= post_sequence[l][15:13];
    end
    shrink_wild <= wild_wins;
    shrink_eighth <= removed_eighth;
  end

  // Apply them a cycle later, with flags for counts of zero, one and two
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 8; e++) begin
        bin_live[e] <= 12'd0;
        wild_live[e] <= 5'd0;
        bin_small[e] <= 3'b001;
        wild_small[e] <= 3'b001;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        logic [11:0] bin_next;
        logic [4:0]  wild_next;
        bin_next = bin_live[e] + {10'b0, bin_grow[e]} - {11'b0, bin_shrink[e]};
        wild_next = wildcard_clear ? 5'd0 : wild_live[e] + {4'b0, wild_grow[e]} - {4'b0, wild_shrink[e]};
        bin_live[e] <= bin_next;
        wild_live[e] <= wild_next;
        bin_small[e] <= {bin_next == 12'd2, bin_next == 12'd1, bin_next == 12'd0};
        wild_small[e] <= {wild_next == 5'd2, wild_next == 5'd1, wild_next == 5'd0};
      end
    end
  end

  // Check the eighth counts
  always_ff @(posedge clk) begin
    if (!rst) begin
      logic [12:0] live_sum;
      logic [5:0]  wild_sum;
      live_sum = 13'd0;
      wild_sum = 6'd0;
      for (int e = 0; e < 8; e++) begin
        logic [2:0] ahead;
        ahead = e[2:0] - next_sequence[15:13];

        // Never take a count below zero
        assert (!(bin_shrink[e] && bin_grow[e] == 2'd0 && bin_live[e] == 12'd0));
        assert (!(wild_shrink[e] && !wild_grow[e] && wild_live[e] == 5'd0));

        // Never count more posts than the bins hold
        assert (bin_live[e] <= 12'd2048);
        assert (bin_small[e] == {bin_live[e] == 12'd2, bin_live[e] == 12'd1, bin_live[e] == 12'd0});
        assert (wild_small[e] == {wild_live[e] == 5'd2, wild_live[e] == 5'd1, wild_live[e] == 5'd0});

        // Keep live posts in the four eighths behind the counter
        // At an eighth boundary those are the four before it, otherwise the
        // current eighth and the three before it. Either way no two live
        // numbers differ by more than 32,767.
        if (next_sequence[12:0] == 13'd0) begin
          assert (eighth_open[e] || ahead[2]);
        end else begin
          assert (eighth_open[e] || ahead == 3'd0 || ahead > 3'd4);
        end

        live_sum = live_sum + 13'(bin_live[e]) + 13'(bin_grow[e]) - 13'(bin_shrink[e])
                 + 13'(wild_live[e]) + 13'(wild_grow[e]) - 13'(wild_shrink[e]);
        wild_sum = wild_sum + 6'(wild_live[e]) + 6'(wild_grow[e]) - 6'(wild_shrink[e]);
      end

      // Match the counts with the live posts and the list
      assert (live_sum == 13'(live_posts));
      assert (wild_sum == 6'(list_count));
    end
  end

  assign grow_pending = {1'b0, grow_valid[0]} + {1'b0, grow_valid[1]};
  assign live_posts = live_count + {10'b0, grow_pending} - {11'b0, shrink_valid};
  assign returned = returned_count + {30'b0, returned_pending};

  // Keep the version window
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < 3; s++) begin
          window_valid[l][s] <= 1'b0;
        end
      end
    end else begin
      window_valid[0][0] <= lane0_meta_write;
      window_valid[1][0] <= lane1_meta_write;
      for (int l = 0; l < 2; l++) begin
        window_valid[l][1] <= window_valid[l][0];
        window_valid[l][2] <= window_valid[l][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      window_bin[l][0] <= bin[l];
      window_version[l][0] <= version_next[l];
      window_bin[l][1] <= window_bin[l][0];
      window_version[l][1] <= window_version[l][0];
      window_bin[l][2] <= window_bin[l][1];
      window_version[l][2] <= window_version[l][1];
    end
  end

  // Keep the hold, the sequence and the counts
  assign release_match = release_count == returned;
  assign release_walk_start = release_drained && hold && release_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      wild_overflow <= 1'b0;
      returned_count <= 32'd0;
      next_sequence <= 16'd0;
      live_count <= 12'd0;
      remove_last_valid <= 1'b0;
      remove_last_index <= 5'd0;
      release_pending <= 1'b0;
      release_done <= 1'b0;
      release_refused <= 1'b0;
    end else begin
      if (release_walk_start) begin
        hold <= 1'b0;
        wild_overflow <= 1'b0;
        returned_count <= 32'd0;
      end else begin
        hold <= hold || return_total != 2'd0;
        wild_overflow <= wild_overflow || (returned_post[0] && kind[0] == WILD_POST)
                                       || (returned_post[1] && kind[1] == WILD_POST);
        returned_count <= returned;
      end
      next_sequence <= (insert_total == 2'd0) ? next_sequence : (insert_total == 2'd1) ? next_plus_one : next_plus_two;
      live_count <= wildcard_clear ? live_posts - {7'b0, list_count} : live_posts;
      remove_last_valid <= list_remove;
      remove_last_index <= wild_index;
      if (release_request) begin
        release_pending <= 1'b1;
      end else if (release_drained) begin
        release_pending <= 1'b0;
      end
      release_done <= release_drained;
      release_refused <= release_drained && hold && !release_match;
    end
  end

  // Report finished operations
  always_ff @(posedge clk) begin
    if (rst) begin
      arrivals_done <= 2'd0;
      posts_done <= 2'd0;
      matches_done <= 2'd0;
      unexpected_done <= 2'd0;
      returns_done <= 2'd0;
      replay_event <= 1'b0;
      window_event <= 1'b0;
    end else begin
      arrivals_done <= {1'b0, arrival_commit};
      posts_done <= post_total;
      matches_done <= {1'b0, arrival_commit && matched};
      unexpected_done <= {1'b0, arrival_commit && !matched};
      returns_done <= return_total;
      replay_event <= replay;
      window_event <= (returned_post[0] && post_window[0]) || (returned_post[1] && post_window[1]);
    end
  end

  // Tell which capacity rule returned a post, a cycle after the commit
  // The first return of a commit sets the hold for the younger lane, so only the first returned post can meet a
  // rule other than the hold. The capacity rules returned it when neither the hold before the commit nor the window
  // did, and its kind names the rule.
  always_ff @(posedge clk) begin
    first_wildcard <= (first_return[0] && kind[0] == WILD_POST) || (first_return[1] && kind[1] == WILD_POST);
    hold_before <= hold;
  end

  assign capacity_event = returns_done != 2'd0 && !window_event && !hold_before;
  assign bin_full_event = capacity_event && !first_wildcard;
  assign wild_full_event = capacity_event && first_wildcard;

  always_comb begin
    window_any = 1'b0;
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 3; s++) begin
        window_any = window_any || window_valid[l][s];
      end
    end
  end

  assign events_any = arrivals_done != 2'd0 || posts_done != 2'd0 || replay_event || window_event
                   || grow_valid[0] || grow_valid[1] || shrink_valid || returned_pending != 2'd0;
  assign busy = release_pending || release_done || remove_last_valid || window_any || events_any;

  function automatic logic sequence_older(input logic [15:0] first, input logic [15:0] second);
    return 1'((first - second) >> 15);
  endfunction

endmodule
