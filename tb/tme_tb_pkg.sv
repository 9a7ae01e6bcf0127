// Tag-matching engine reference model

`timescale 1ns / 1ps

package tme_tb_pkg;

  localparam int BINS = 512;
  localparam int WAYS = 4;

  localparam logic [1:0] KIND_MATCHED = 2'd0;
  localparam logic [1:0] KIND_UNEXPECTED = 2'd1;
  localparam logic [1:0] KIND_RETURNED = 2'd2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Name the registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_RELEASE = 12'h014;
  localparam logic [11:0] REG_RETURNED = 12'h018;
  localparam logic [11:0] REG_SELF_TEST = 12'h01C;
  localparam logic [11:0] REG_SEED0 = 12'h020;
  localparam logic [11:0] REG_SEED1 = 12'h024;
  localparam logic [11:0] REG_SEED2 = 12'h028;
  localparam logic [11:0] REG_SELF_TEST_FAIL = 12'h02C;
  localparam logic [11:0] REG_ACTIVE_SEED0 = 12'h030;
  localparam logic [11:0] REG_ACTIVE_SEED1 = 12'h034;
  localparam logic [11:0] REG_ACTIVE_SEED2 = 12'h038;
  localparam logic [11:0] REG_ARRIVAL_COUNT = 12'h040;
  localparam logic [11:0] REG_POST_COUNT = 12'h044;
  localparam logic [11:0] REG_MATCH_COUNT = 12'h048;
  localparam logic [11:0] REG_UNEXPECTED_COUNT = 12'h04C;
  localparam logic [11:0] REG_RETURN_COUNT = 12'h050;
  localparam logic [11:0] REG_REPLAY_COUNT = 12'h054;
  localparam logic [11:0] REG_LIVE_POSTS = 12'h058;
  localparam logic [11:0] REG_WILDCARD_LIVE = 12'h05C;
  localparam logic [11:0] REG_SEQUENCE = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h544D_0003;

  localparam int ERROR_ADDRESS = 0;
  localparam int ERROR_SEED = 1;
  localparam int ERROR_CLEAR = 2;
  localparam int ERROR_RELEASE = 3;
  localparam int ERROR_WINDOW = 4;
  localparam int ERROR_BIN_FULL = 5;
  localparam int ERROR_WILDCARD_FULL = 6;
  localparam int ERROR_START = 7;

  localparam int STATUS_SELF_TEST = 4;
  localparam logic [31:0] SELF_TEST_DONE = 32'h0000_0100;

  // Hash a key with the seed
  function automatic logic [63:0] rotl64(input logic [63:0] x, input int n);
    return (x << n) | (x >> (64 - n));
  endfunction

  function automatic logic [8:0] key_bin(input logic [63:0] key, input logic [71:0] seed);
    logic [63:0] m;
    logic [63:0] n;
    logic [8:0] f;
    m = key ^ seed[63:0];
    n = m ^ (rotl64(m, 7) & rotl64(m, 19));
    f = n[8:0] ^ n[17:9] ^ n[26:18] ^ n[35:27] ^ n[44:36] ^ n[53:45] ^ n[62:54] ^ {8'b0, n[63]};
    return f ^ {seed[71:64], 1'b0};
  endfunction

  // Pack the port fields
  function automatic logic [127:0] make_post(input logic [63:0] key, input logic [15:0] handle,
                                             input bit any_source, input bit any_tag,
                                             input logic [45:0] reserved = '0);
    return {reserved, any_tag, any_source, handle, key};
  endfunction

  function automatic logic [127:0] make_arrival(input logic [63:0] key, input logic [31:0] header,
                                                input logic [31:0] reserved = '0);
    return {reserved, header, key};
  endfunction

  function automatic logic [63:0] make_result(input logic [15:0] handle, input logic [31:0] header,
                                              input logic [1:0] kind, input bit wildcard_post, input bit flag);
    return {12'h000, flag, wildcard_post, kind, header, handle};
  endfunction

  function automatic string result_text(input logic [63:0] result);
    string kinds[4] = '{"matched", "unexpected", "returned", "kind3"};
    return $sformatf("%s handle=%04h header=%08h wildcard=%0d flag=%0d top=%03h",
                     kinds[result[49:48]], result[15:0], result[47:16], result[50], result[51],
                     result[63:52]);
  endfunction

  function automatic bit is_wildcard_post(input logic [127:0] data);
    return data[80] || data[81];
  endfunction

  function automatic bit register_mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= REG_SELF_TEST || (word >= REG_SEED0 && word <= REG_SELF_TEST_FAIL) ||
           (word >= REG_ACTIVE_SEED0 && word <= REG_ACTIVE_SEED2) ||
           (word >= REG_ARRIVAL_COUNT && word <= REG_SEQUENCE);
  endfunction

  typedef struct packed {
    logic [11:0] context_id;
    logic [19:0] source;
    logic [31:0] tag;
    logic any_source;
    logic any_tag;
    logic [15:0] handle;
    logic [15:0] sequence_number;
  } wildcard_entry_t;

  typedef struct packed {
    logic [63:0] key;
    logic [15:0] handle;
    bit is_wildcard;
    logic [15:0] sequence_number;
  } live_post_t;

  // Model the engine one operation at a time, in operation order
  class tme_model;
    int depth;

    bit bin_valid[BINS][WAYS];
    logic [63:0] bin_key[BINS][WAYS];
    logic [15:0] bin_handle[BINS][WAYS];
    logic [15:0] bin_sequence[BINS][WAYS];
    wildcard_entry_t wildcard_entries[$];

    bit hold;
    logic [15:0] next_sequence;
    int unsigned eighth_live[8];
    logic [71:0] active_seed;
    logic [71:0] shadow_seed;
    logic [7:0] error;
    bit testing;
    logic [31:0] self_test;
    logic [31:0] self_test_fail;

    int unsigned returned;
    int unsigned arrival_count;
    int unsigned post_count;
    int unsigned match_count;
    int unsigned unexpected_count;
    int unsigned return_count;
    int unsigned live_posts;

    function new(int depth);
      this.depth = depth;
      core_reset();
    endfunction

    function void core_reset();
      foreach (bin_valid[b, w]) bin_valid[b][w] = 0;
      wildcard_entries.delete();
      hold = 0;
      next_sequence = 0;
      foreach (eighth_live[i]) eighth_live[i] = 0;
      active_seed = '0;
      shadow_seed = '0;
      error = '0;
      testing = 0;
      self_test = '0;
      self_test_fail = '0;
      returned = 0;
      arrival_count = 0;
      post_count = 0;
      match_count = 0;
      unexpected_count = 0;
      return_count = 0;
      live_posts = 0;
    endfunction

    function tme_model copy();
      tme_model twin = new(depth);
      twin.bin_valid = bin_valid;
      twin.bin_key = bin_key;
      twin.bin_handle = bin_handle;
      twin.bin_sequence = bin_sequence;
      twin.wildcard_entries = wildcard_entries;
      twin.hold = hold;
      twin.next_sequence = next_sequence;
      twin.eighth_live = eighth_live;
      twin.active_seed = active_seed;
      twin.shadow_seed = shadow_seed;
      twin.error = error;
      twin.testing = testing;
      twin.self_test = self_test;
      twin.self_test_fail = self_test_fail;
      twin.returned = returned;
      twin.arrival_count = arrival_count;
      twin.post_count = post_count;
      twin.match_count = match_count;
      twin.unexpected_count = unexpected_count;
      twin.return_count = return_count;
      twin.live_posts = live_posts;
      return twin;
    endfunction

    function bit window_closed();
      return eighth_live[3'(next_sequence[15:13] + 3'd4)] != 0;
    endfunction

    function int bin_fill(input logic [8:0] bin);
      int count = 0;
      for (int w = 0; w < WAYS; w++) count += bin_valid[bin][w];
      return count;
    endfunction

    function int wildcard_live();
      return wildcard_entries.size();
    endfunction

    function void return_post(input logic [127:0] data, output logic [63:0] result);
      result = make_result(data[79:64], 32'h0, KIND_RETURNED, is_wildcard_post(data), 1'b0);
      hold = 1;
      returned++;
      return_count++;
    endfunction

    function void take_sequence(output logic [15:0] number);
      number = next_sequence;
      eighth_live[number[15:13]]++;
      next_sequence++;
      live_posts++;
    endfunction

    function void drop_sequence(input logic [15:0] number);
      eighth_live[number[15:13]]--;
      live_posts--;
    endfunction

    // Keep or return a post, giving 1 and a result when it is returned
    function bit post(input logic [127:0] data, output logic [63:0] result);
      logic [8:0] bin;
      logic [15:0] number;
      wildcard_entry_t entry;
      int way;
      post_count++;
      result = '0;

      if (hold) begin
        return_post(data, result);
        return 1;
      end

      if (window_closed()) begin
        error[ERROR_WINDOW] = 1;
        return_post(data, result);
        return 1;
      end

      if (is_wildcard_post(data)) begin
        if (wildcard_entries.size() >= depth) begin
          error[ERROR_WILDCARD_FULL] = 1;
          return_post(data, result);
          return 1;
        end
        take_sequence(number);
        entry.context_id = data[11:0];
        entry.source = data[31:12];
        entry.tag = data[63:32];
        entry.any_source = data[80];
        entry.any_tag = data[81];
        entry.handle = data[79:64];
        entry.sequence_number = number;
        wildcard_entries.push_back(entry);
        return 0;
      end

      bin = key_bin(data[63:0], active_seed);
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!bin_valid[bin][w]) way = w;
      end
      if (way < 0) begin
        error[ERROR_BIN_FULL] = 1;
        return_post(data, result);
        return 1;
      end
      take_sequence(number);
      bin_valid[bin][way] = 1;
      bin_key[bin][way] = data[63:0];
      bin_handle[bin][way] = data[79:64];
      bin_sequence[bin][way] = number;
      return 0;
    endfunction

    function int age(input logic [15:0] number);
      logic [15:0] distance;
      distance = next_sequence - number;
      return int'(distance);
    endfunction

    function bit wildcard_hit(input wildcard_entry_t entry, input logic [63:0] key);
      return entry.context_id == key[11:0] && (entry.any_source || entry.source == key[31:12]) &&
             (entry.any_tag || entry.tag == key[63:32]);
    endfunction

    // Match an arrival with the oldest live post that fits it
    function logic [63:0] arrival(input logic [127:0] data);
      logic [63:0] key;
      logic [8:0] bin;
      int best_age;
      int best_way;
      int best_entry;
      logic [63:0] result;
      key = data[63:0];
      bin = key_bin(key, active_seed);
      best_age = -1;
      best_way = -1;
      best_entry = -1;
      arrival_count++;

      for (int w = 0; w < WAYS; w++) begin
        if (bin_valid[bin][w] && bin_key[bin][w] == key && age(bin_sequence[bin][w]) > best_age) begin
          best_age = age(bin_sequence[bin][w]);
          best_way = w;
        end
      end
      foreach (wildcard_entries[i]) begin
        if (wildcard_hit(wildcard_entries[i], key) && age(wildcard_entries[i].sequence_number) > best_age) begin
          best_age = age(wildcard_entries[i].sequence_number);
          best_way = -1;
          best_entry = i;
        end
      end

      if (best_entry >= 0) begin
        result = make_result(wildcard_entries[best_entry].handle, data[95:64], KIND_MATCHED, 1'b1, 1'b0);
        drop_sequence(wildcard_entries[best_entry].sequence_number);
        wildcard_entries.delete(best_entry);
        match_count++;
      end else if (best_way >= 0) begin
        result = make_result(bin_handle[bin][best_way], data[95:64], KIND_MATCHED, 1'b0, 1'b0);
        drop_sequence(bin_sequence[bin][best_way]);
        bin_valid[bin][best_way] = 0;
        match_count++;
      end else begin
        result = make_result(16'h0, data[95:64], KIND_UNEXPECTED, 1'b0, hold);
        unexpected_count++;
      end
      return result;
    endfunction

    // Apply the firmware actions
    function void release_hold(input logic [31:0] count);
      if (!hold) return;
      if (count == returned) begin
        hold = 0;
        returned = 0;
      end else begin
        error[ERROR_RELEASE] = 1;
      end
    endfunction

    function void apply_seed(input bit idle);
      if (idle && !testing && live_posts == 0) active_seed = shadow_seed;
      else error[ERROR_SEED] = 1;
    endfunction

    function void clear_wildcard(input bit idle);
      if (!idle || testing) begin
        error[ERROR_CLEAR] = 1;
        return;
      end
      foreach (wildcard_entries[i]) drop_sequence(wildcard_entries[i].sequence_number);
      wildcard_entries.delete();
    endfunction

    // Take or refuse a memory self-test start, where quiet says that no result
    // waits and no walk runs, and live is the count before the write
    function void start_self_test(input bit idle, input bit quiet, input int unsigned live);
      if (idle && quiet && !testing && live == 0) begin
        testing = 1;
        self_test = '0;
        self_test_fail = '0;
      end else begin
        error[ERROR_START] = 1;
      end
    endfunction

    function void finish_self_test(input logic [31:0] result, input logic [31:0] failure);
      testing = 0;
      self_test = result;
      self_test_fail = failure;
    endfunction

    // Write a register, with idle telling whether the engine is idle then
    function logic [1:0] write_register(input logic [11:0] address, input logic [31:0] data,
                                        input bit idle, input bit quiet = 1);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (!register_mapped(address)) begin
        error[ERROR_ADDRESS] = 1;
        return RESP_SLVERR;
      end
      case (word)
        REG_ERROR: error = error & ~data[7:0];
        REG_CONTROL: begin
          int unsigned live;
          live = live_posts;
          if (data[0]) apply_seed(idle);
          if (data[1]) clear_wildcard(idle);
          if (data[2]) start_self_test(idle, quiet, live);
        end
        REG_RELEASE: begin
          if (testing) error[ERROR_RELEASE] = 1;
          else release_hold(data);
        end
        REG_SEED0: shadow_seed[31:0] = data;
        REG_SEED1: shadow_seed[63:32] = data;
        REG_SEED2: shadow_seed[71:64] = data[7:0];
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // Predict a register, leaving STATUS and REPLAY_COUNT to the caller
    function logic [31:0] read_register(input logic [11:0] address, output logic [1:0] response);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      response = RESP_OKAY;
      if (!register_mapped(address)) begin
        error[ERROR_ADDRESS] = 1;
        response = RESP_SLVERR;
        return 32'h0;
      end
      case (word)
        REG_ID: return ID_VALUE;
        REG_CONFIG: return {4'h0, 12'd512, 4'h0, 4'd4, 8'(depth)};
        REG_STATUS: return {31'h0, hold};
        REG_ERROR: return {24'h0, error};
        REG_RETURNED: return returned;
        REG_SELF_TEST: return self_test;
        REG_SELF_TEST_FAIL: return self_test_fail;
        REG_SEED0: return shadow_seed[31:0];
        REG_SEED1: return shadow_seed[63:32];
        REG_SEED2: return {24'h0, shadow_seed[71:64]};
        REG_ACTIVE_SEED0: return active_seed[31:0];
        REG_ACTIVE_SEED1: return active_seed[63:32];
        REG_ACTIVE_SEED2: return {24'h0, active_seed[71:64]};
        REG_ARRIVAL_COUNT: return arrival_count;
        REG_POST_COUNT: return post_count;
        REG_MATCH_COUNT: return match_count;
        REG_UNEXPECTED_COUNT: return unexpected_count;
        REG_RETURN_COUNT: return return_count;
        REG_LIVE_POSTS: return live_posts;
        REG_WILDCARD_LIVE: return wildcard_entries.size();
        REG_SEQUENCE: return {16'h0, next_sequence};
        default: return 32'h0;
      endcase
    endfunction

    // List the live posts, oldest first
    function void live_list(output live_post_t posts[$]);
      live_post_t item;
      posts.delete();
      for (int b = 0; b < BINS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (bin_valid[b][w]) begin
            item.key = bin_key[b][w];
            item.handle = bin_handle[b][w];
            item.is_wildcard = 0;
            item.sequence_number = bin_sequence[b][w];
            posts.push_back(item);
          end
        end
      end
      foreach (wildcard_entries[i]) begin
        item.key = {wildcard_entries[i].tag, wildcard_entries[i].source, wildcard_entries[i].context_id};
        item.handle = wildcard_entries[i].handle;
        item.is_wildcard = 1;
        item.sequence_number = wildcard_entries[i].sequence_number;
        posts.push_back(item);
      end
      posts.sort(p) with (-age(p.sequence_number));
    endfunction

  endclass

endpackage
