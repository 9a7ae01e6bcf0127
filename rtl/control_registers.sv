// Control and status registers

module control_registers #(
  parameter int WILDCARD_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_idle,
  input  logic        hold,
  input  logic        init_walk,
  input  logic        release_walk,
  input  logic [11:0] live_posts,
  input  logic [4:0]  wildcard_live,
  input  logic [15:0] next_sequence,
  input  logic [31:0] returned,
  input  logic [1:0]  arrivals_done,
  input  logic [1:0]  posts_done,
  input  logic [1:0]  matches_done,
  input  logic [1:0]  unexpected_done,
  input  logic [1:0]  returns_done,
  input  logic        replay_event,
  input  logic        window_event,
  input  logic        bin_full_event,
  input  logic        wild_full_event,
  input  logic        release_done,
  input  logic        release_refused,
  input  logic        results_waiting,
  input  logic        self_test_running,
  input  logic [8:0]  self_test_result,
  input  logic [31:0] self_test_failure,
  output logic        self_test_start,
  output logic [71:0] active_seed,
  output logic        wildcard_clear,
  output logic        release_request,
  output logic [31:0] release_count,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        response_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready
);

  // Register offsets
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONFIG           = 12'h004;
  localparam logic [11:0] ADDR_STATUS           = 12'h008;
  localparam logic [11:0] ADDR_ERROR            = 12'h00C;
  localparam logic [11:0] ADDR_CONTROL          = 12'h010;
  localparam logic [11:0] ADDR_RELEASE          = 12'h014;
  localparam logic [11:0] ADDR_RETURNED         = 12'h018;
  localparam logic [11:0] ADDR_SELF_TEST        = 12'h01C;
  localparam logic [11:0] ADDR_SEED0            = 12'h020;
  localparam logic [11:0] ADDR_SEED1            = 12'h024;
  localparam logic [11:0] ADDR_SEED2            = 12'h028;
  localparam logic [11:0] ADDR_SELF_TEST_FAIL   = 12'h02C;
  localparam logic [11:0] ADDR_ACTIVE_SEED0     = 12'h030;
  localparam logic [11:0] ADDR_ACTIVE_SEED1     = 12'h034;
  localparam logic [11:0] ADDR_ACTIVE_SEED2     = 12'h038;
  localparam logic [11:0] ADDR_ARRIVAL_COUNT    = 12'h040;
  localparam logic [11:0] ADDR_POST_COUNT       = 12'h044;
  localparam logic [11:0] ADDR_MATCH_COUNT      = 12'h048;
  localparam logic [11:0] ADDR_UNEXPECTED_COUNT = 12'h04C;
  localparam logic [11:0] ADDR_RETURN_COUNT     = 12'h050;
  localparam logic [11:0] ADDR_REPLAY_COUNT     = 12'h054;
  localparam logic [11:0] ADDR_LIVE_POSTS       = 12'h058;
  localparam logic [11:0] ADDR_WILDCARD_LIVE    = 12'h05C;
  localparam logic [11:0] ADDR_SEQUENCE         = 12'h060;

  // Constant registers
  // Engine code ("TM") and revision
  localparam logic [15:0] ID_CODE = 16'h544D;
  localparam logic [15:0] ID_REVISION = 16'h0003;
  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION};
  localparam logic [7:0]  DEPTH_FIELD = 8'(WILDCARD_DEPTH);
  localparam logic [31:0] CONFIG_VALUE = {4'd0, 12'd512, 4'd0, 4'd4, DEPTH_FIELD};

  logic [11:0] byte_address;
  logic        request_pending;
  logic        release_waiting;
  logic        mapped;
  logic [31:0] read_value;
  logic        write_access;
  logic        write_error;
  logic        write_control;
  logic        write_release;
  logic        seed_apply;
  logic        seed_allowed;
  logic        clear_request;
  logic        release_start;
  logic        release_blocked;
  logic        engine_idle;
  logic        start_request;
  logic        start_allowed;
  logic        respond;
  logic [7:0]  error_set;
  logic [7:0]  error_clear;
  logic [7:0]  error_bits;
  logic [71:0] shadow_seed;
  logic [31:0] arrival_count;
  logic [31:0] post_count;
  logic [31:0] match_count;
  logic [31:0] unexpected_count;
  logic [31:0] return_count;
  logic [31:0] replay_count;

  // Stop new accesses in reset, during the initialization walk and while a release waits.
  // A release holds its request open for many cycles, and an AXI reset in that time
  // would otherwise let the slave issue a new request that the release answer seems to serve.
  assign core_ready = !rst && !init_walk && !release_waiting;

  // Pending request
  assign request_pending = (request_toggle != response_toggle) && !release_waiting;
  assign byte_address = {request_address, 2'b00};

  // Read data and address decode
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (byte_address)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CONFIG:           read_value = CONFIG_VALUE;
      ADDR_STATUS:           read_value = {27'd0, self_test_running, release_walk, init_walk, engine_idle, hold};
      ADDR_ERROR:            read_value = {24'd0, error_bits};
      ADDR_CONTROL:          read_value = '0;
      ADDR_RELEASE:          read_value = '0;
      ADDR_RETURNED:         read_value = returned;
      ADDR_SELF_TEST:        read_value = {23'd0, self_test_result};
      ADDR_SEED0:            read_value = shadow_seed[31:0];
      ADDR_SEED1:            read_value = shadow_seed[63:32];
      ADDR_SEED2:            read_value = {24'd0, shadow_seed[71:64]};
      ADDR_SELF_TEST_FAIL:   read_value = self_test_failure;
      ADDR_ACTIVE_SEED0:     read_value = active_seed[31:0];
      ADDR_ACTIVE_SEED1:     read_value = active_seed[63:32];
      ADDR_ACTIVE_SEED2:     read_value = {24'd0, active_seed[71:64]};
      ADDR_ARRIVAL_COUNT:    read_value = arrival_count;
      ADDR_POST_COUNT:       read_value = post_count;
      ADDR_MATCH_COUNT:      read_value = match_count;
      ADDR_UNEXPECTED_COUNT: read_value = unexpected_count;
      ADDR_RETURN_COUNT:     read_value = return_count;
      ADDR_REPLAY_COUNT:     read_value = replay_count;
      ADDR_LIVE_POSTS:       read_value = {20'd0, live_posts};
      ADDR_WILDCARD_LIVE:    read_value = {27'd0, wildcard_live};
      ADDR_SEQUENCE:         read_value = {16'd0, next_sequence};
      default:               mapped = 1'b0;
    endcase
  end

  // Write strobes
  assign write_access = request_pending && request_write;
  assign write_error = write_access && byte_address == ADDR_ERROR;
  assign write_control = write_access && byte_address == ADDR_CONTROL;
  assign write_release = write_access && byte_address == ADDR_RELEASE;

  // The engine counts as busy while the self-test and its walk run
  assign engine_idle = core_idle && !self_test_running;

  // Seed apply and wildcard clear
  assign seed_apply = write_control && request_wdata[0];
  assign seed_allowed = engine_idle && live_posts == '0;
  assign clear_request = write_control && request_wdata[1];
  assign wildcard_clear = clear_request && engine_idle;

  // Self-test start, on the state before the write
  // A release that waits for its comparison holds every other access back, so it needs no term here.
  assign start_request = write_control && request_wdata[2];
  assign start_allowed = engine_idle && live_posts == '0 && !results_waiting && !init_walk && !release_walk;
  assign self_test_start = start_request && start_allowed;

  // Release, ignored while the hold is clear and refused during the self-test
  assign release_blocked = write_release && self_test_running;
  assign release_start = write_release && hold && !self_test_running;

  // Sticky error bits, a new error winning over a clear
  assign error_set[0] = request_pending && !mapped;
  assign error_set[1] = seed_apply && !seed_allowed;
  assign error_set[2] = clear_request && !engine_idle;
  assign error_set[3] = (release_waiting && release_done && release_refused) || release_blocked;
  assign error_set[4] = window_event;
  assign error_set[5] = bin_full_event;
  assign error_set[6] = wild_full_event;
  assign error_set[7] = start_request && !start_allowed;
  assign error_clear = write_error ? request_wdata[7:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Shadow seed
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_seed <= '0;
    end else if (write_access) begin
      if (byte_address == ADDR_SEED0) begin
        shadow_seed[31:0] <= request_wdata;
      end
      if (byte_address == ADDR_SEED1) begin
        shadow_seed[63:32] <= request_wdata;
      end
      if (byte_address == ADDR_SEED2) begin
        shadow_seed[71:64] <= request_wdata[7:0];
      end
    end
  end

  // Active seed
  always_ff @(posedge clk) begin
    if (rst) begin
      active_seed <= '0;
    end else if (seed_apply && seed_allowed) begin
      active_seed <= shadow_seed;
    end
  end

  // Release request
  always_ff @(posedge clk) begin
    if (rst) begin
      release_request <= 1'b0;
      release_waiting <= 1'b0;
    end else begin
      release_request <= release_start;
      if (release_start) begin
        release_waiting <= 1'b1;
      end else if (release_done) begin
        release_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_start) begin
      release_count <= request_wdata;
    end
  end

  // Response
  // In reset the response toggle follows the request, so an access accepted
  // before a core reset is answered and never performed twice.
  assign respond = (request_pending && !release_start) || (release_waiting && release_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_toggle <= request_toggle;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      if (respond) begin
        response_toggle <= request_toggle;
      end
      if (request_pending) begin
        response_rdata <= read_value;
        response_error <= !mapped;
      end
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_count <= '0;
      post_count <= '0;
      match_count <= '0;
      unexpected_count <= '0;
      return_count <= '0;
      replay_count <= '0;
    end else begin
      arrival_count <= arrival_count + 32'(arrivals_done);
      post_count <= post_count + 32'(posts_done);
      match_count <= match_count + 32'(matches_done);
      unexpected_count <= unexpected_count + 32'(unexpected_done);
      return_count <= return_count + 32'(returns_done);
      replay_count <= replay_count + 32'(replay_event);
    end
  end

endmodule
