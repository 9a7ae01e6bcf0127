// Operation queue and dispatch

module op_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        clocks_on,
  input  logic        arrival_head_valid,
  input  logic [1:0]  arrival_head_wait,
  input  logic        post_head_valid,
  input  logic [1:0]  post_head_wait,
  output logic        arrival_take,
  output logic        post_take,
  input  logic        arrival_hs_valid,
  input  logic [8:0]  arrival_hs_bin,
  input  logic [95:0] arrival_hs_data,
  input  logic        post_hs_valid,
  input  logic [8:0]  post_hs_bin,
  input  logic [81:0] post_hs_data,
  input  logic        lane0_walking,
  input  logic        lane0_buffer_full,
  input  logic        lane0_post_block,
  input  logic [1:0]  lane0_buffer_valid,
  input  logic [7:0]  lane0_buffer_bin0,
  input  logic [7:0]  lane0_buffer_bin1,
  input  logic [2:0]  lane0_stage_valid,
  input  logic        lane1_walking,
  input  logic        lane1_buffer_full,
  input  logic        lane1_post_block,
  input  logic [1:0]  lane1_buffer_valid,
  input  logic [7:0]  lane1_buffer_bin0,
  input  logic [7:0]  lane1_buffer_bin1,
  input  logic [2:0]  lane1_stage_valid,
  input  logic [4:0]  result_count,
  input  logic        replay,
  input  logic [4:0]  replay_index,
  input  logic [1:0]  commit_count,
  input  logic        release_request,
  input  logic        release_pending,
  output logic        release_drained,
  output logic        lane0_valid,
  output logic        lane0_read,
  output logic        lane0_first,
  output logic [1:0]  lane0_kind,
  output logic [4:0]  lane0_index,
  output logic [7:0]  lane0_bin,
  output logic [63:0] lane0_key,
  output logic [31:0] lane0_data,
  output logic [1:0]  lane0_flags,
  output logic        lane1_valid,
  output logic        lane1_read,
  output logic        lane1_first,
  output logic [1:0]  lane1_kind,
  output logic [4:0]  lane1_index,
  output logic [7:0]  lane1_bin,
  output logic [63:0] lane1_key,
  output logic [31:0] lane1_data,
  output logic [1:0]  lane1_flags,
  output logic        present,
  output logic        busy
);

  localparam logic [1:0] ARRIVAL = 2'd0;
  localparam logic [1:0] FULL_POST = 2'd1;
  localparam logic [1:0] WILD_POST = 2'd2;

  logic [1:0]  entry_kind  [16];
  logic [8:0]  entry_bin   [16];
  logic [63:0] entry_key   [16];
  logic [31:0] entry_data  [16];
  logic [1:0]  entry_flags [16];

  logic [4:0]  head;
  logic [4:0]  tail;
  logic [4:0]  dispatch;
  logic [4:0]  dispatch_plus;
  logic [3:0]  tail_plus;
  logic [4:0]  boundary;
  logic [4:0]  stored;
  logic [4:0]  pending;
  logic        hs_post_first;
  logic        wild_last;

  logic [1:0]  hs_count;
  logic [1:0]  post_kind;
  logic        first_is_post;
  logic [1:0]  first_kind;
  logic [8:0]  first_bin;
  logic [63:0] first_key;
  logic [31:0] first_data;
  logic [1:0]  first_flags;
  logic [1:0]  second_kind;
  logic [8:0]  second_bin;
  logic [63:0] second_key;
  logic [31:0] second_data;
  logic [1:0]  second_flags;

  logic        space_one;
  logic        space_two;
  logic        post_now;
  logic        arrival_now;
  logic        post_leads;
  logic        arrival_leads;

  logic        a_exists;
  logic        a_from_store;
  logic [1:0]  a_kind;
  logic [8:0]  a_bin;
  logic [63:0] a_key;
  logic [31:0] a_data;
  logic [1:0]  a_flags;
  logic        b_exists;
  logic        b_from_store;
  logic        b_from_first;
  logic [1:0]  b_kind;
  logic [8:0]  b_bin;
  logic [63:0] b_key;
  logic [31:0] b_data;
  logic [1:0]  b_flags;

  logic [2:0]  in_flight;
  logic [5:0]  reserved;
  logic        room_one;
  logic        room_two;
  logic        stop;
  logic        a_blocked;
  logic        b_blocked;
  logic        a_buffered;
  logic        b_buffered;
  logic        a_go;
  logic        b_go;
  logic        a_lane;
  logic        lanes_apart;
  logic [4:0]  dispatch_next;

  assign dispatch_plus = dispatch + 5'd1;
  assign tail_plus = tail[3:0] + 4'd1;
  assign stored = tail - head;
  assign pending = tail - dispatch;

  // Decode the hash stage
  assign hs_count = {1'b0, arrival_hs_valid} + {1'b0, post_hs_valid};
  assign post_kind = (post_hs_data[80] || post_hs_data[81]) ? WILD_POST : FULL_POST;
  assign first_is_post = post_hs_valid && (hs_post_first || !arrival_hs_valid);

  always_comb begin
    if (first_is_post) begin
      first_kind = post_kind;
      first_bin = post_hs_bin;
      first_key = post_hs_data[63:0];
      first_data = {16'b0, post_hs_data[79:64]};
      first_flags = post_hs_data[81:80];
      second_kind = ARRIVAL;
      second_bin = arrival_hs_bin;
      second_key = arrival_hs_data[63:0];
      second_data = arrival_hs_data[95:64];
      second_flags = 2'b00;
    end else begin
      first_kind = ARRIVAL;
      first_bin = arrival_hs_bin;
      first_key = arrival_hs_data[63:0];
      first_data = arrival_hs_data[95:64];
      first_flags = 2'b00;
      second_kind = post_kind;
      second_bin = post_hs_bin;
      second_key = post_hs_data[63:0];
      second_data = {16'b0, post_hs_data[79:64]};
      second_flags = post_hs_data[81:80];
    end
  end

  // Hand over from the ingress buffers in acceptance order
  assign space_one = {1'b0, stored} + {4'b0, hs_count} <= 6'd15;
  assign space_two = {1'b0, stored} + {4'b0, hs_count} <= 6'd14;
  assign post_now = post_head_valid && post_head_wait == 2'd0;
  assign arrival_now = arrival_head_valid && arrival_head_wait == 2'd0;
  assign post_leads = post_now;
  assign arrival_leads = arrival_now && !post_now;
  assign post_take = clocks_on && space_one
                  && (post_leads || (arrival_leads && space_two && post_head_valid && post_head_wait <= 2'd1));
  assign arrival_take = clocks_on && space_one
                     && (arrival_leads || (post_leads && space_two && arrival_head_valid && arrival_head_wait <= 2'd1));

  // Write the hash stage into the queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (hs_count != 2'd0 && tail[3:0] == i[3:0]) begin
        entry_kind[i] <= first_kind;
        entry_bin[i] <= first_bin;
        entry_key[i] <= first_key;
        entry_data[i] <= first_data;
        entry_flags[i] <= first_flags;
      end else if (hs_count == 2'd2 && tail_plus == i[3:0]) begin
        entry_kind[i] <= second_kind;
        entry_bin[i] <= second_bin;
        entry_key[i] <= second_key;
        entry_data[i] <= second_data;
        entry_flags[i] <= second_flags;
      end
    end
  end

  // Pick the two dispatch candidates
  assign a_from_store = pending != 5'd0;
  assign b_from_store = pending[4:1] != 4'd0;
  assign b_from_first = pending == 5'd1;
  assign a_exists = a_from_store || hs_count != 2'd0;
  assign b_exists = b_from_store || (b_from_first && hs_count != 2'd0) || hs_count == 2'd2;

  always_comb begin
    if (a_from_store) begin
      a_kind = entry_kind[dispatch[3:0]];
      a_bin = entry_bin[dispatch[3:0]];
      a_key = entry_key[dispatch[3:0]];
      a_data = entry_data[dispatch[3:0]];
      a_flags = entry_flags[dispatch[3:0]];
    end else begin
      a_kind = first_kind;
      a_bin = first_bin;
      a_key = first_key;
      a_data = first_data;
      a_flags = first_flags;
    end
  end

  always_comb begin
    if (b_from_store) begin
      b_kind = entry_kind[dispatch_plus[3:0]];
      b_bin = entry_bin[dispatch_plus[3:0]];
      b_key = entry_key[dispatch_plus[3:0]];
      b_data = entry_data[dispatch_plus[3:0]];
      b_flags = entry_flags[dispatch_plus[3:0]];
    end else if (b_from_first) begin
      b_kind = first_kind;
      b_bin = first_bin;
      b_key = first_key;
      b_data = first_data;
      b_flags = first_flags;
    end else begin
      b_kind = second_kind;
      b_bin = second_bin;
      b_key = second_key;
      b_data = second_data;
      b_flags = second_flags;
    end
  end

  // Reserve a result slot for every operation in flight
  assign in_flight = {2'b0, lane0_stage_valid[0]} + {2'b0, lane0_stage_valid[1]} + {2'b0, lane0_stage_valid[2]}
                   + {2'b0, lane1_stage_valid[0]} + {2'b0, lane1_stage_valid[1]} + {2'b0, lane1_stage_valid[2]};
  assign reserved = {1'b0, result_count} + {3'b0, in_flight};
  assign room_one = reserved <= 6'd15;
  assign room_two = reserved <= 6'd14;

  // Check the write buffers of the target bank
  always_comb begin
    if (a_bin[8]) begin
      a_buffered = (lane1_buffer_valid[0] && lane1_buffer_bin0 == a_bin[7:0])
                || (lane1_buffer_valid[1] && lane1_buffer_bin1 == a_bin[7:0]);
    end else begin
      a_buffered = (lane0_buffer_valid[0] && lane0_buffer_bin0 == a_bin[7:0])
                || (lane0_buffer_valid[1] && lane0_buffer_bin1 == a_bin[7:0]);
    end
    if (b_bin[8]) begin
      b_buffered = (lane1_buffer_valid[0] && lane1_buffer_bin0 == b_bin[7:0])
                || (lane1_buffer_valid[1] && lane1_buffer_bin1 == b_bin[7:0]);
    end else begin
      b_buffered = (lane0_buffer_valid[0] && lane0_buffer_bin0 == b_bin[7:0])
                || (lane0_buffer_valid[1] && lane0_buffer_bin1 == b_bin[7:0]);
    end
  end

  // Apply the stalls
  always_comb begin
    case (a_kind)
      ARRIVAL:   a_blocked = (a_bin[8] ? lane1_buffer_full : lane0_buffer_full) || a_buffered || wild_last;
      FULL_POST: a_blocked = (a_bin[8] ? lane1_post_block : lane0_post_block) || a_buffered;
      default:   a_blocked = 1'b0;
    endcase
    case (b_kind)
      ARRIVAL:   b_blocked = (b_bin[8] ? lane1_buffer_full : lane0_buffer_full) || b_buffered || wild_last;
      FULL_POST: b_blocked = (b_bin[8] ? lane1_post_block : lane0_post_block) || b_buffered;
      default:   b_blocked = 1'b0;
    endcase
  end

  // Hold dispatch in the cycle of a release request, so the boundary is the
  // dispatch pointer itself
  assign stop = lane0_walking || lane1_walking || release_request;
  assign lanes_apart = a_kind == WILD_POST || b_kind == WILD_POST || a_bin[8] != b_bin[8];

  // Only one arrival or wildcard post is dispatched in a cycle, so the
  // wildcard list sees at most one change at each commit.
  assign a_go = a_exists && !stop && !a_blocked && room_one
             && !(release_pending && dispatch == boundary);
  assign b_go = a_go && b_exists && !b_blocked && room_two && lanes_apart
             && (a_kind == FULL_POST || b_kind == FULL_POST)
             && !(release_pending && dispatch_plus == boundary);

  // Steer the candidates to their lanes
  assign a_lane = (a_kind == WILD_POST) ? (b_exists && b_kind != WILD_POST && !b_bin[8]) : a_bin[8];

  assign lane0_valid = a_lane ? b_go : a_go;
  assign lane0_first = !a_lane;
  assign lane0_kind = a_lane ? b_kind : a_kind;
  assign lane0_index = a_lane ? dispatch_plus : dispatch;
  assign lane0_bin = a_lane ? b_bin[7:0] : a_bin[7:0];
  assign lane0_key = a_lane ? b_key : a_key;
  assign lane0_data = a_lane ? b_data : a_data;
  assign lane0_flags = a_lane ? b_flags : a_flags;
  assign lane0_read = lane0_valid && lane0_kind != WILD_POST;

  assign lane1_valid = a_lane ? a_go : b_go;
  assign lane1_first = a_lane;
  assign lane1_kind = a_lane ? a_kind : b_kind;
  assign lane1_index = a_lane ? dispatch : dispatch_plus;
  assign lane1_bin = a_lane ? a_bin[7:0] : b_bin[7:0];
  assign lane1_key = a_lane ? a_key : b_key;
  assign lane1_data = a_lane ? a_data : b_data;
  assign lane1_flags = a_lane ? a_flags : b_flags;
  assign lane1_read = lane1_valid && lane1_kind != WILD_POST;

  // Restart from a replayed operation
  assign dispatch_next = replay ? replay_index : dispatch + {4'b0, a_go} + {4'b0, b_go};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 5'd0;
      tail <= 5'd0;
      dispatch <= 5'd0;
      boundary <= 5'd0;
      hs_post_first <= 1'b0;
      wild_last <= 1'b0;
    end else begin
      head <= head + {3'b0, commit_count};
      tail <= tail + {3'b0, hs_count};
      dispatch <= dispatch_next;
      hs_post_first <= post_leads;
      wild_last <= (a_go && a_kind == WILD_POST) || (b_go && b_kind == WILD_POST);
      if (release_request) begin
        boundary <= dispatch;
      end
    end
  end

  // Check the lanes against the queue pointers
  always_ff @(posedge clk) begin
    if (!rst) begin
      // Count every dispatched operation not yet committed
      assert ({2'b0, in_flight} == dispatch - head);

      // Restart from the oldest operation left after the commits
      assert (!replay || replay_index == head + {3'b0, commit_count});

      // Keep a result slot for every operation in flight
      assert (reserved <= 6'd16);
    end
  end

  // Check the wildcard interlock
  // A flushed wildcard post leaves no entry, so only one that proceeds counts.
  assert property (@(posedge clk) disable iff (rst)
    ((lane0_valid && lane0_kind == WILD_POST) || (lane1_valid && lane1_kind == WILD_POST)) && !replay
    |-> !((lane0_valid && lane0_kind == ARRIVAL) || (lane1_valid && lane1_kind == ARRIVAL)));

  assert property (@(posedge clk) disable iff (rst)
    ((lane0_valid && lane0_kind == WILD_POST) || (lane1_valid && lane1_kind == WILD_POST)) && !replay
    |=> !((lane0_valid && lane0_kind == ARRIVAL) || (lane1_valid && lane1_kind == ARRIVAL)));

  assign present = a_exists;
  assign release_drained = release_pending && head == boundary;
  assign busy = hs_count != 2'd0 || stored != 5'd0;

endmodule
