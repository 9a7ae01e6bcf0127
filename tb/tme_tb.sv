// Tag-matching engine testbench

`timescale 1ns / 1ps

module tme_tb;

  import tme_tb_pkg::*;

  // Connect the engine
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_phase = 1'b0;

  logic arr_valid = 1'b0;
  logic arr_ready;
  logic [127:0] arr_data = '0;
  logic post_valid = 1'b0;
  logic post_ready;
  logic [127:0] post_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tme dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .arr_valid(arr_valid),
    .arr_ready(arr_ready),
    .arr_data(arr_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Hold the bench state
  real period_ns = 1.25;
  string test_name = "workload";
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  int edge_count = 0;
  bit monitor_on = 0;
  bit core_quiet = 0;
  bit axi_quiet = 0;
  int stall_cycles = 0;
  int reset_rise_edge = 0;
  int walk_end_edge = 0;
  int watchdog_cycles = 400000;

  tme_model model;
  logic [63:0] expected[$];

  int unsigned posts_accepted = 0;
  int unsigned arrivals_accepted = 0;
  int unsigned results_taken = 0;
  int last_post_edge = 0;
  int last_arrival_edge = 0;
  bit post_taken = 0;
  bit arrival_taken = 0;

  logic [15:0] next_handle = 16'h0001;
  logic [31:0] next_header = 32'h1000_0001;

  // Keep the firmware view of returned posts
  logic [127:0] firmware_list[$];
  int unsigned firmware_taken = 0;

  // Collect posts for the generated arrivals to match
  logic [127:0] target_pool[$];

  // Capture operations while a release point is open
  bit capture_on = 0;
  int unsigned capture_taken = 0;
  bit captured_is_post[$];
  logic [127:0] captured_data[$];
  int captured_edge[$];
  logic [63:0] captured_results[$];
  int captured_result_edge[$];

  // Set up the traffic generator
  bit traffic_stop = 1;
  int traffic_running = 0;
  int key_space = 0;
  logic [63:0] key_pool[$];
  int wildcard_percent = 5;
  int match_percent = 90;
  int post_percent = 100;
  int arrival_percent = 100;
  int pending_limit = 48;
  int res_ready_percent = 100;

  // Track the AXI4-Lite driver
  semaphore write_lock = new(1);
  semaphore read_lock = new(1);
  bit address_taken = 0;
  bit data_taken = 0;
  bit response_taken = 0;
  bit read_address_taken = 0;
  bit read_data_taken = 0;
  int address_edge = 0;
  int data_edge = 0;
  int write_accept_edge = 0;
  int write_response_edge = 0;
  int read_requests = 0;
  int last_release_edge = -1000;
  bit write_request = 0;
  logic [11:0] write_request_address;
  logic [31:0] write_request_data;
  int write_request_order;
  logic [3:0] write_request_strobe;
  logic [1:0] write_request_response;
  bit read_request = 0;
  logic [11:0] read_request_address;
  logic [31:0] read_request_data;
  logic [1:0] read_request_response;
  logic [1:0] write_response;
  logic [31:0] read_value;
  logic [1:0] read_response;
  bit axi_slow_response = 0;

  // Draw random numbers
  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned rand_below(input int unsigned limit);
    return (limit == 0) ? 0 : rand32() % limit;
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  // Report a failure
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (edge %0d, %0t)", message, edge_count, $realtime);
    $error("%s", message);
  endfunction

  // Drive the clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    axi_phase <= ~axi_phase;
    edge_count <= edge_count + 1;
  end

  // Drive the result port ready
  always @(posedge clk) begin
    res_ready <= rand_below(100) < res_ready_percent;
  end

  // Fill idle data buses with noise
  always @(posedge clk) begin
    if (!arr_valid) arr_data <= {rand64(), rand64()};
    if (!post_valid) post_data <= {rand64(), rand64()};
  end

  // Bench processes drive at the falling edge of clk, because Verilator runs a
  // non-blocking assignment in an initial block as a blocking one. Handshakes are
  // sampled only by the always blocks at the rising edge.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for the falling edge after a rising edge of axi_clk
  task automatic axi_edge();
    do @(negedge clk); while (axi_phase !== 1'b0);
  endtask

  // Apply operations to the model
  function automatic bit post_matches(input logic [127:0] post, input logic [63:0] key);
    return post[11:0] == key[11:0] && (post[80] || post[31:12] == key[31:12]) &&
           (post[81] || post[63:32] == key[63:32]);
  endfunction

  function automatic void firmware_match(input logic [127:0] arrival);
    foreach (firmware_list[i]) begin
      if (post_matches(firmware_list[i], arrival[63:0])) begin
        firmware_list.delete(i);
        return;
      end
    end
  endfunction

  function automatic bit apply_op(input tme_model target, input bit is_post, input logic [127:0] data,
                                  input bit bookkeeping, output logic [63:0] result);
    bit produced;
    if (is_post) begin
      produced = target.post(data, result);
      if (bookkeeping && produced) firmware_list.push_back(data);
      if (bookkeeping && !produced) target_pool.push_back(data);
    end else begin
      result = target.arrival(data);
      produced = 1;
      if (bookkeeping && result[49:48] == KIND_UNEXPECTED && result[51]) firmware_match(data);
    end
    return produced;
  endfunction

  function automatic void accept_op(input bit is_post, input logic [127:0] data);
    logic [63:0] result;
    if (capture_on) begin
      captured_is_post.push_back(is_post);
      captured_data.push_back(data);
      captured_edge.push_back(edge_count);
      return;
    end
    if (apply_op(model, is_post, data, 1'b1, result)) expected.push_back(result);
  endfunction

  function automatic void check_result(input logic [63:0] want, input logic [63:0] got);
    string fields = "";
    if (got[15:0] !== want[15:0]) fields = {fields, " handle"};
    if (got[47:16] !== want[47:16]) fields = {fields, " header"};
    if (got[49:48] !== want[49:48]) fields = {fields, " kind"};
    if (got[50] !== want[50]) fields = {fields, " wildcard"};
    if (got[51] !== want[51]) fields = {fields, " flag"};
    if (got[63:52] !== want[63:52]) fields = {fields, " reserved"};
    if (fields != "") begin
      $display("  result %0d expected %s", results_taken, result_text(want));
      $display("  result %0d received %s", results_taken, result_text(got));
      fail($sformatf("result %0d differs in%s", results_taken, fields));
    end
  endfunction

  // Sample the ports, taking a post ahead of an arrival accepted at the same edge
  always @(posedge clk) begin
    if (monitor_on) begin
      if ($isunknown({arr_ready, post_ready, res_valid})) fail("unknown handshake output");

      if (post_valid && post_ready) begin
        post_taken = 1;
        posts_accepted++;
        last_post_edge = edge_count;
        accept_op(1'b1, post_data);
      end

      if (arr_valid && arr_ready) begin
        arrival_taken = 1;
        arrivals_accepted++;
        last_arrival_edge = edge_count;
        accept_op(1'b0, arr_data);
      end

      if (res_valid && res_ready) begin
        results_taken++;
        stall_cycles = 0;
        if (res_data[49:48] == KIND_RETURNED) firmware_taken++;
        if (expected.size() != 0) begin
          check_result(expected.pop_front(), res_data);
        end else if (capture_on) begin
          captured_results.push_back(res_data);
          captured_result_edge.push_back(edge_count);
        end else begin
          fail($sformatf("result with none expected: %s", result_text(res_data)));
        end
      end else if (expected.size() != 0 && res_ready) begin
        stall_cycles++;
        if (stall_cycles == 3000) fail($sformatf("no result for 3000 cycles, %0d expected", expected.size()));
      end

      // Check the ports through a core reset and walk
      if (core_quiet) begin
        if (res_valid) fail("res_valid high during the core reset or walk");
        if (rst_n == 1'b0 && (arr_ready || post_ready)) fail("ingress ready during the core reset");
        if (rst_n == 1'b0 && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("AXI ready during the core reset");
        if (rst_n == 1'b1 && (arr_ready || post_ready)) begin
          core_quiet = 0;
          walk_end_edge = edge_count;
        end
      end
    end

    if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail($sformatf("AXI output high during AXI reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // Stop a run that hangs
  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_cycles) begin
        $display("  %0d posts, %0d arrivals accepted, %0d results, %0d expected, ready %0d %0d, sequence %0d",
                 posts_accepted, arrivals_accepted, results_taken, expected.size(), arr_ready, post_ready,
                 model.next_sequence);
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        $finish;
      end
    end
  end

  // Present a post or an arrival until the port accepts it
  task automatic send_post(input logic [127:0] data);
    post_valid = 1'b1;
    post_data = data;
    post_taken = 0;
    do @(negedge clk); while (!post_taken);
    post_valid = 1'b0;
  endtask

  task automatic send_arrival(input logic [127:0] data);
    arr_valid = 1'b1;
    arr_data = data;
    arrival_taken = 0;
    do @(negedge clk); while (!arrival_taken);
    arr_valid = 1'b0;
  endtask

  function automatic logic [127:0] new_post(input logic [63:0] key, input bit any_source = 0,
                                            input bit any_tag = 0);
    logic [127:0] data;
    data = make_post(key, next_handle, any_source, any_tag, {rand32(), 14'(rand32())});
    next_handle++;
    if (next_handle == 0) next_handle = 1;
    return data;
  endfunction

  function automatic logic [127:0] new_arrival(input logic [63:0] key);
    logic [127:0] data;
    data = make_arrival(key, next_header, rand32());
    next_header++;
    return data;
  endfunction

  task automatic post_key(input logic [63:0] key);
    send_post(new_post(key));
  endtask

  task automatic arrive_key(input logic [63:0] key);
    send_arrival(new_arrival(key));
  endtask

  // Make an arrival key for a post, with random values in its wildcard fields
  function automatic logic [63:0] key_of_post(input logic [127:0] post);
    logic [63:0] key;
    key = post[63:0];
    if (post[80]) key[31:12] = rand32();
    if (post[81]) key[63:32] = rand32();
    return key;
  endfunction

  function automatic logic [63:0] key_in_bin(input logic [8:0] bin, input logic [71:0] seed);
    logic [63:0] key;
    do key = rand64(); while (key_bin(key, seed) != bin);
    return key;
  endfunction

  function automatic logic [8:0] random_bin(input bit bank);
    return {bank, 8'(rand32())};
  endfunction

  // Generate traffic
  function automatic logic [63:0] traffic_key();
    if (key_space == 0) return rand64();
    return key_pool[rand_below(key_pool.size())];
  endfunction

  function automatic logic [127:0] traffic_post();
    logic [63:0] key;
    int choice;
    key = traffic_key();
    if (rand_below(100) < wildcard_percent) begin
      choice = rand_below(3);
      return new_post(key, choice != 1, choice != 0);
    end
    return new_post(key);
  endfunction

  function automatic logic [127:0] traffic_arrival();
    if (target_pool.size() != 0 && rand_below(100) < match_percent) begin
      return new_arrival(key_of_post(target_pool.pop_front()));
    end
    return new_arrival(traffic_key());
  endfunction

  task automatic post_traffic();
    traffic_running++;
    while (!traffic_stop) begin
      if (rand_below(100) < post_percent && target_pool.size() < pending_limit) send_post(traffic_post());
      else @(negedge clk);
    end
    traffic_running--;
  endtask

  task automatic arrival_traffic();
    traffic_running++;
    while (!traffic_stop) begin
      if (rand_below(100) < arrival_percent) send_arrival(traffic_arrival());
      else @(negedge clk);
    end
    traffic_running--;
  endtask

  task automatic start_traffic();
    traffic_stop = 0;
    fork
      post_traffic();
      arrival_traffic();
    join_none
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    wait (traffic_running == 0);
    @(negedge clk);
  endtask

  task automatic set_pool(input int size);
    key_pool.delete();
    key_space = size;
    for (int i = 0; i < size; i++) key_pool.push_back(rand64());
  endtask

  // Sample the AXI4-Lite handshakes at the rising edges of axi_clk
  always @(posedge clk) begin
    if (axi_phase) begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken = 1;
        address_edge = edge_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken = 1;
        data_edge = edge_count;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response_taken = 1;
        write_response = s_axi_bresp;
        write_response_edge = edge_count;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_taken = 1;
        read_requests++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_data_taken = 1;
        read_value = s_axi_rdata;
        read_response = s_axi_rresp;
      end
    end
  end

  // Write over AXI4-Lite, with AW and W together (order 0), AW first (1) or W first (2)
  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                                input int order, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    axi_edge();
    address_taken = 0;
    data_taken = 0;
    response_taken = 0;
    address_done = 0;
    data_done = 0;
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end

    // Present the address and data
    while (!(address_done && data_done)) begin
      axi_edge();
      if (address_taken && !address_done) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(rand32());
      end
      if (data_taken && !data_done) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = rand32();
      end
      if (!(address_done && data_done) && s_axi_bvalid) fail("write response before the write was accepted");
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
    end
    write_accept_edge = (address_edge > data_edge) ? address_edge : data_edge;

    // Take the response
    if (axi_slow_response) repeat (rand_below(3)) axi_edge();
    s_axi_bready = 1'b1;
    while (!response_taken) axi_edge();
    response = write_response;
    s_axi_bready = 1'b0;
    if ({address[11:2], 2'b00} == REG_RELEASE) last_release_edge = write_response_edge;
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_edge();
    read_address_taken = 0;
    read_data_taken = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      axi_edge();
      if (!read_address_taken && s_axi_rvalid) fail("read response before the read was accepted");
    end while (!read_address_taken);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(rand32());
    if (axi_slow_response) repeat (rand_below(3)) axi_edge();
    s_axi_rready = 1'b1;
    while (!read_data_taken) axi_edge();
    data = read_value;
    response = read_response;
    s_axi_rready = 1'b0;
  endtask

  // Accesses are served by one write and one read process, so that the transfer
  // code is compiled once rather than inlined at every register access.
  initial begin
    forever begin
      while (!write_request) @(negedge clk);
      write_transfer(write_request_address, write_request_data, write_request_response, write_request_order,
                     write_request_strobe);
      write_request = 0;
    end
  end

  initial begin
    forever begin
      while (!read_request) @(negedge clk);
      read_transfer(read_request_address, read_request_data, read_request_response);
      read_request = 0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input int order = 0, input logic [3:0] strobe = 4'hF);
    write_lock.get();
    write_request_address = address;
    write_request_data = data;
    write_request_order = order;
    write_request_strobe = strobe;
    write_request = 1;
    while (write_request) @(negedge clk);
    response = write_request_response;
    write_lock.put();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_lock.get();
    read_request_address = address;
    read_request = 1;
    while (read_request) @(negedge clk);
    data = read_request_data;
    response = read_request_response;
    read_lock.put();
  endtask

  // Access registers and compare with the model
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit idle = 1,
                           input int order = -1);
    logic [1:0] response;
    logic [1:0] want;
    if (order < 0) order = rand_below(3);
    axi_write(address, data, response, order, 4'(rand32()));
    want = model.write_register(address, data, idle);
    if (response !== want) fail($sformatf("write %03h response %0d, expected %0d", address, response, want));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read %03h response %0d", address, response));
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] want;
    logic [1:0] response;
    logic [1:0] want_response;
    axi_read(address, data, response);
    want = model.read_register(address, want_response);
    if (response !== want_response) begin
      fail($sformatf("read %03h response %0d, expected %0d", address, response, want_response));
    end
    if (data !== want) fail($sformatf("read %03h gave %08h, expected %08h", address, data, want));
  endtask

  // Check STATUS, allowing the release walk of about 130 cycles after a release write
  task automatic check_status(input bit idle);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[3] && edge_count - last_release_edge < 400) data[3] = 0;
    if (data !== {30'h0, idle, model.hold}) begin
      fail($sformatf("STATUS %08h, expected hold %0d idle %0d", data, model.hold, idle));
    end
  endtask

  // Compare every register that the model predicts at an idle point
  task automatic check_registers();
    logic [11:0] addresses[$] = '{REG_ERROR, REG_RETURNED, REG_SEED0, REG_SEED1, REG_SEED2,
                                  REG_ACTIVE_SEED0, REG_ACTIVE_SEED1, REG_ACTIVE_SEED2,
                                  REG_ARRIVAL_COUNT, REG_POST_COUNT, REG_MATCH_COUNT,
                                  REG_UNEXPECTED_COUNT, REG_RETURN_COUNT, REG_LIVE_POSTS,
                                  REG_WILDCARD_LIVE, REG_SEQUENCE};
    wait_idle();
    check_status(1'b1);
    foreach (addresses[i]) reg_check(addresses[i]);
  endtask

  // Poll STATUS until no operation is buffered, queued or in flight
  task automatic wait_status_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls == 2000) fail("engine never idle");
    end while (!status[1] && polls < 2000);
  endtask

  // Wait until no operation is left and every result is taken
  task automatic wait_idle();
    int quiet = 0;
    int saved_percent = res_ready_percent;
    if (res_ready_percent == 0) res_ready_percent = 100;
    wait_status_idle();
    while (quiet < 6) begin
      @(negedge clk);
      quiet = (expected.size() == 0 && !res_valid) ? quiet + 1 : 0;
    end
    res_ready_percent = saved_percent == 0 ? 100 : saved_percent;
  endtask

  task automatic read_replays(output logic [31:0] count);
    reg_read(REG_REPLAY_COUNT, count);
  endtask

  // Release the hold with the count taken, then post the held receives again
  task automatic recover(input bit repost = 1);
    logic [127:0] held[$];
    logic [31:0] count;
    wait_idle();
    count = firmware_taken;
    reg_write(REG_RELEASE, count, 1'b1);
    if (!model.hold) firmware_taken = 0;
    check_status(1'b1);
    if (repost) begin
      held = firmware_list;
      firmware_list.delete();
      foreach (held[i]) send_post(held[i]);
    end
  endtask

  // Match every live post, oldest first
  task automatic drain_live();
    live_post_t posts[$];
    wait_idle();
    model.live_list(posts);
    foreach (posts[i]) arrive_key(posts[i].key);
    wait_idle();
    target_pool.delete();
  endtask

  // Keep the traffic generator's arrivals away from posts of one key
  function automatic void keep_live(input logic [63:0] key);
    foreach (target_pool[i]) begin
      if (target_pool[i][63:0] == key) begin
        target_pool.delete(i);
        return;
      end
    end
  endfunction

  // Start capturing around a release write whose point in the sequence is free
  task automatic start_capture();
    if (expected.size() != 0) fail("capture started with results outstanding");
    captured_is_post.delete();
    captured_data.delete();
    captured_edge.delete();
    captured_results.delete();
    captured_result_edge.delete();
    capture_taken = firmware_taken;
    capture_on = 1;
  endtask

  // Replay the captured operations with the release at every allowed point and keep the
  // first placement that gives the observed results and registers.
  task automatic resolve_release(input logic [31:0] count);
    logic [31:0] status;
    logic [31:0] error_bits;
    logic [31:0] returned_count;
    logic [31:0] live_count;
    tme_model base;
    tme_model trial;
    int chosen;
    int produced_by[$];
    logic [63:0] results[$];
    logic [63:0] result;
    bit good;

    capture_on = 0;
    reg_read(REG_STATUS, status);
    reg_read(REG_ERROR, error_bits);
    reg_read(REG_RETURNED, returned_count);
    reg_read(REG_LIVE_POSTS, live_count);
    base = model;
    chosen = -1;

    for (int point = 0; point <= captured_data.size() && chosen < 0; point++) begin
      trial = base.copy();
      results.delete();
      produced_by.delete();
      for (int i = 0; i <= captured_data.size(); i++) begin
        if (i == point) trial.release_hold(count);
        if (i < captured_data.size() && apply_op(trial, captured_is_post[i], captured_data[i], 1'b0, result)) begin
          results.push_back(result);
          produced_by.push_back(i);
        end
      end
      good = results.size() == captured_results.size() && status[0] == trial.hold &&
             error_bits[4:0] == trial.error && returned_count == trial.returned &&
             live_count == trial.live_posts;
      foreach (results[j]) begin
        if (good && results[j] != captured_results[j]) good = 0;
        if (good && captured_result_edge[j] < write_accept_edge && produced_by[j] >= point) good = 0;
      end
      foreach (captured_edge[i]) begin
        if (good && captured_edge[i] > write_response_edge && i < point) good = 0;
      end
      if (good) chosen = point;
    end

    if (chosen < 0) begin
      foreach (captured_results[j]) $display("  captured result %0d: %s", j, result_text(captured_results[j]));
      fail($sformatf("no release point explains the results (hold %0d, error %02h, returned %0d)",
                     status[0], error_bits, returned_count));
      chosen = 0;
    end

    // Adopt the placement with the usual bookkeeping
    firmware_taken = capture_taken;
    for (int i = 0; i <= captured_data.size(); i++) begin
      if (i == chosen) begin
        model.release_hold(count);
        if (!model.hold) firmware_taken = 0;
      end
      if (i < captured_data.size() && apply_op(model, captured_is_post[i], captured_data[i], 1'b1, result) &&
          result[49:48] == KIND_RETURNED) begin
        firmware_taken++;
      end
    end
    $display("  release point after %0d of %0d captured operations, %0d results, hold %0d, returned %0d",
             chosen, captured_data.size(), captured_results.size(), model.hold, model.returned);
  endtask

  // Pulse the resets
  task automatic core_reset(input int length = 8);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    model.core_reset();
    expected.delete();
    target_pool.delete();
    firmware_list.delete();
    firmware_taken = 0;
    core_quiet = 1;
    repeat (length - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_edge = edge_count;
  endtask

  // Wait for the walk after a core reset
  task automatic wait_walk(output int walk_cycles);
    while (core_quiet && edge_count - reset_rise_edge < 2000) @(negedge clk);
    walk_cycles = walk_end_edge - reset_rise_edge;
    if (core_quiet) fail("ports not ready after the core reset");
    else if (walk_cycles < 100) fail($sformatf("ports ready %0d cycles after the core reset", walk_cycles));
  endtask

  task automatic axi_reset(input int length = 8);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    axi_quiet = 1;
    repeat (length * 2) @(posedge clk);
    @(negedge clk);
    axi_quiet = 0;
    axi_rst_n = 1'b1;
  endtask

  // Reset and configure at the start of every run
  task automatic power_on();
    logic [31:0] config_value;
    int walk_cycles;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_rise_edge = edge_count;
    model = new(16);
    do @(negedge clk); while (!(arr_ready === 1'b1 && post_ready === 1'b1) && edge_count < 3000);
    walk_cycles = edge_count - reset_rise_edge;
    if (edge_count >= 3000) fail("ports not ready after power-on reset");
    monitor_on = 1;
    $display("reset done, walk %0d cycles", walk_cycles);

    reg_read(REG_CONFIG, config_value);
    if (config_value[7:0] < 12 || config_value[7:0] > 24) fail($sformatf("WILDCARD_DEPTH %0d", config_value[7:0]));
    model.depth = config_value[7:0];
    if (config_value !== {4'h0, 12'd512, 4'h0, 4'd4, config_value[7:0]}) fail($sformatf("CONFIG %08h", config_value));
    $display("WILDCARD_DEPTH %0d", model.depth);
  endtask

  // Measure the sustained workload
  task automatic test_workload();
    int start_edge;
    int start_ops;
    real rate;
    $display("workload: both ports saturated, uniform keys, 5%% wildcard posts");
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 95;
    pending_limit = 48;
    res_ready_percent = 100;
    start_traffic();
    cycles(300);

    // Count operations over the saturated window
    start_edge = edge_count;
    start_ops = posts_accepted + arrivals_accepted;
    for (int step = 1; step <= 8; step++) begin
      cycles(500);
      $display("  %0d cycles, %0d operations, %0d results", edge_count - start_edge,
               posts_accepted + arrivals_accepted - start_ops, results_taken);
    end
    rate = real'(posts_accepted + arrivals_accepted - start_ops) / real'(edge_count - start_edge);
    stop_traffic();
    $display("FIGURE ops_per_cycle %0.3f", rate);
    if (model.return_count != 0) $display("  note: %0d posts returned", model.return_count);

    wait_idle();
    check_registers();

    // Leave an idle stretch for the power window
    cycles(50);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    cycles(400);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
  endtask

  // Measure the uncontended latency
  task automatic timed_arrival(input logic [63:0] key, inout int worst, input bit after_idle = 0);
    int accepted;
    int latency;
    arrive_key(key);
    accepted = last_arrival_edge;
    do @(negedge clk); while (res_valid !== 1'b1);
    latency = edge_count - 1 - accepted;
    $display("  arrival accepted at edge %0d, result valid after edge %0d: %0d cycles%s", accepted,
             edge_count - 1, latency, after_idle ? " after idle" : "");
    if (latency > worst) worst = latency;

    // Require 7 cycles after a long idle, because the root clock gates open one
    // cycle late. A result at 6 shows gates that never closed.
    if (latency < 6) fail($sformatf("result %0d cycles after its arrival, earlier than 6", latency));
    if (after_idle && latency != 7) fail($sformatf("result %0d cycles after an arrival at idle, expected 7", latency));
    cycles(2);
  endtask

  task automatic test_latency();
    int worst = 0;
    logic [63:0] keys[$];
    logic [127:0] wildcard_post;
    $display("latency: isolated arrivals");
    res_ready_percent = 100;

    // Send the first arrival after reset and idle
    cycles(40);
    timed_arrival(rand64(), worst, 1'b1);

    // Post receives for the matching arrivals
    for (int i = 0; i < 12; i++) begin
      keys.push_back(rand64());
      post_key(keys[i]);
    end
    wildcard_post = new_post(rand64(), 1'b1, 1'b0);
    send_post(wildcard_post);
    wait_idle();
    cycles(100);

    // Space arrivals by a few idle cycles, and some by a long idle
    for (int i = 0; i < 24; i++) begin
      bit long_idle;
      long_idle = i % 6 == 5;
      if (long_idle) cycles(150);
      else cycles(1 + i % 4);
      if (i == 3) timed_arrival(key_of_post(wildcard_post), worst, long_idle);
      else if (i < keys.size()) timed_arrival(keys[i], worst, long_idle);
      else timed_arrival(rand64(), worst, long_idle);
    end
    $display("FIGURE uncontended_latency_cycles %0d", worst);
    if (worst > 8) fail($sformatf("uncontended latency %0d cycles exceeds 8", worst));
  endtask

  // Send posts and arrivals back to back, the arrivals starting after a delay
  task automatic burst(input logic [127:0] posts[$], input logic [127:0] arrivals[$], input int delay);
    fork
      begin
        foreach (posts[i]) send_post(posts[i]);
      end
      begin
        cycles(delay);
        foreach (arrivals[i]) send_arrival(arrivals[i]);
      end
    join
  endtask

  // Check the operation order
  task automatic test_ordering();
    logic [63:0] key_a;
    logic [63:0] key_b;
    logic [63:0] key_c;
    logic [8:0] bin;
    logic [127:0] posts[$];
    logic [127:0] arrivals[$];
    logic [127:0] post_one;
    logic [127:0] post_two;
    int edge_one;
    int edge_two;
    int edge_arrival;
    bit case_seen;

    // Fill one bin with one key, then interleave two keys
    $display("ordering: one bin");
    bin = random_bin(1'(rand32()));
    key_a = key_in_bin(bin, model.active_seed);
    key_b = key_in_bin(bin, model.active_seed);
    repeat (4) post_key(key_a);
    repeat (4) arrive_key(key_a);
    for (int delay = 0; delay < 6; delay++) begin
      posts = '{new_post(key_a), new_post(key_b), new_post(key_a), new_post(key_b)};
      arrivals = '{new_arrival(key_b), new_arrival(key_a), new_arrival(key_a), new_arrival(key_b)};
      burst(posts, arrivals, delay);
    end
    wait_idle();

    // Alternate bins 2r and 2r+1 of one bank, which share a meta row
    $display("ordering: one meta row");
    for (int bank = 0; bank < 2; bank++) begin
      bin = {1'(bank), 7'(rand32()), 1'b0};
      key_a = key_in_bin(bin, model.active_seed);
      key_b = key_in_bin(bin | 9'd1, model.active_seed);
      for (int delay = 0; delay < 6; delay++) begin
        posts = '{new_post(key_a), new_post(key_b), new_post(key_b), new_post(key_a), new_post(key_b),
                  new_post(key_a)};
        arrivals = '{new_arrival(key_b), new_arrival(key_a), new_arrival(key_b), new_arrival(key_a),
                     new_arrival(key_a), new_arrival(key_b)};
        burst(posts, arrivals, delay);
      end
    end
    wait_idle();

    // Mix both banks and the wildcard list
    $display("ordering: both lanes");
    key_a = key_in_bin(random_bin(1'b0), model.active_seed);
    key_b = key_in_bin(random_bin(1'b1), model.active_seed);
    key_c = rand64();
    for (int delay = 0; delay < 4; delay++) begin
      posts = '{new_post(key_a), new_post(key_b), new_post(key_c, 1'b1, 1'b0), new_post(key_b), new_post(key_a),
                new_post(key_c)};
      arrivals = '{new_arrival(key_b), new_arrival(key_a), new_arrival(rand64()), new_arrival(key_c),
                   new_arrival(key_b), new_arrival(key_c), new_arrival(key_a), new_arrival(key_c)};
      burst(posts, arrivals, delay);
    end
    wait_idle();

    // Accept posts and arrivals at one edge
    $display("ordering: post and arrival at one edge");
    for (int i = 0; i < 8; i++) begin
      key_a = (i < 4) ? rand64() : key_in_bin(bin, model.active_seed);
      post_with_arrival(i, key_a);
    end
    drain_live();

    // Release one key on both ports from full ingress buffers
    $display("ordering: one key on both ports behind full ingress buffers");
    for (int i = 0; i < 3; i++) begin
      key_a = rand64();
      res_ready_percent = 0;
      posts.delete();
      arrivals.delete();
      for (int j = 0; j < 20; j++) begin
        posts.push_back(new_post(rand64()));
        arrivals.push_back(new_arrival(rand64()));
      end
      posts.push_back(new_post(key_a));
      posts.push_back(new_post(key_a));
      repeat (3) arrivals.push_back(new_arrival(key_a));
      fork
        burst(posts, arrivals, i);
        begin
          cycles(60 + 10 * i);
          res_ready_percent = 100;
        end
      join
      wait_idle();
    end
    drain_live();

    // Match an arrival against the second of two posts under load
    $display("ordering: posts at edges n and n+1, arrival matching the second at n+2");
    case_seen = 0;
    for (int attempt = 0; attempt < 8 && !case_seen; attempt++) begin
      key_a = rand64();
      key_b = rand64();
      post_one = new_post(key_a);
      post_two = new_post(key_b);
      edge_one = -1;
      edge_two = -1;
      edge_arrival = -1;
      fork
        begin
          repeat (10 + attempt) send_post(new_post(rand64()));
          send_post(post_one);
          edge_one = last_post_edge;
          send_post(post_two);
          edge_two = last_post_edge;
        end
        begin
          while (edge_one < 0) send_arrival(new_arrival(rand64()));
          while (edge_two < 0) @(negedge clk);
          arrive_key(key_b);
          edge_arrival = last_arrival_edge;
        end
      join
      $display("  load %0d: posts at edges %0d and %0d, arrival at %0d", attempt, edge_one, edge_two,
               edge_arrival);
      case_seen = edge_two == edge_one + 1 && edge_arrival == edge_two + 1;
      wait_idle();
    end
    if (!case_seen) $display("  note: the exact edge spacing was not reached under load");
    drain_live();

    // Accept an arrival one edge ahead of its post after idle
    $display("ordering: arrival one edge ahead of a post after idle");
    for (int i = 0; i < 4; i++) begin
      key_a = rand64();
      cycles(60);
      arrive_key(key_a);
      edge_arrival = last_arrival_edge;
      post_key(key_a);
      edge_one = last_post_edge;
      if (edge_one != edge_arrival + 1) fail($sformatf("post accepted %0d edges after the arrival", edge_one - edge_arrival));
      wait_idle();
      arrive_key(key_a);
    end
    wait_idle();
    check_registers();
  endtask

  // Present a post and its matching arrival together
  task automatic post_with_arrival(input int index, input logic [63:0] key);
    int post_edge;
    int arrival_edge;
    if (index % 2 == 1) post_key(key);
    fork
      begin
        post_key(key);
        post_edge = last_post_edge;
      end
      begin
        arrive_key(key);
        arrival_edge = last_arrival_edge;
      end
    join
    if (post_edge != arrival_edge) begin
      $display("  note: pair %0d accepted at edges %0d and %0d", index, post_edge, arrival_edge);
    end
  endtask

  // Check the wildcard list
  task automatic test_wildcard();
    logic [63:0] key;
    logic [63:0] other;
    logic [127:0] posts[$];
    logic [127:0] arrivals[$];
    logic [127:0] wildcard_post;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [127:0] none[$];
    int sends;

    // Match each kind of wildcard post
    $display("wildcard: any source, any tag, both");
    key = rand64();
    send_post(new_post(key, 1'b1, 1'b0));
    send_post(new_post(key, 1'b0, 1'b1));
    send_post(new_post(key, 1'b1, 1'b1));
    arrive_key({rand32(), key[31:0]});
    arrive_key({key[63:12], 12'(key[11:0] + 1)});
    arrive_key({key[63:32], 20'(rand32()), key[11:0]});
    arrive_key({rand32(), 20'(rand32()), key[11:0]});
    arrive_key(key);
    wait_idle();

    // Send an arrival beside a wildcard post, at one edge and one or two edges later
    $display("wildcard: arrival beside a wildcard post");
    for (int bank = 0; bank < 2; bank++) begin
      for (int delay = 0; delay < 3; delay++) begin
        key = key_in_bin(random_bin(1'(bank)), model.active_seed);
        wildcard_post = new_post({key[63:32], 20'(rand32()), key[11:0]}, 1'b1, 1'b0);
        burst('{wildcard_post}, '{new_arrival(key)}, delay);
        wait_idle();
      end
    end

    // Remove the second arrival's oldest hit with the first
    $display("wildcard: back-to-back arrivals with removal");
    for (int delay = 0; delay < 3; delay++) begin
      key = rand64();
      posts = '{new_post(key, 1'b1, 1'b0), new_post(key, 1'b1, 1'b0), new_post(key, 1'b0, 1'b1)};
      foreach (posts[i]) send_post(posts[i]);
      cycles(delay);
      arrivals = '{new_arrival(key), new_arrival(key), new_arrival(key), new_arrival(key)};
      burst(none, arrivals, 0);
      wait_idle();
    end

    // Remove an entry below the second arrival's hits with the first
    for (int delay = 0; delay < 3; delay++) begin
      key = rand64();
      other = rand64();
      posts = '{new_post(other, 1'b0, 1'b1), new_post(key, 1'b1, 1'b0), new_post(other, 1'b1, 1'b0),
                new_post(key, 1'b0, 1'b1), new_post(key, 1'b1, 1'b1)};
      foreach (posts[i]) send_post(posts[i]);
      cycles(delay);
      arrivals = '{new_arrival(other), new_arrival(key), new_arrival(other), new_arrival(key), new_arrival(key)};
      burst(none, arrivals, 0);
      wait_idle();
    end

    // Remove entries from the middle while younger ones match
    key = rand64();
    other = rand64();
    posts = '{new_post(other, 1'b1, 1'b0), new_post(key, 1'b1, 1'b0), new_post(other, 1'b1, 1'b0),
              new_post(key, 1'b1, 1'b0)};
    arrivals = '{new_arrival(key), new_arrival(other), new_arrival(key), new_arrival(other)};
    burst(posts, arrivals, 0);
    wait_idle();

    // Compare a bin post with older and younger wildcard posts
    $display("wildcard: bin post against wildcard posts");
    key = rand64();
    post_key(key);
    send_post(new_post(key, 1'b1, 1'b0));
    post_key(key);
    send_post(new_post(key, 1'b0, 1'b1));
    repeat (5) arrive_key(key);
    for (int delay = 0; delay < 4; delay++) begin
      key = rand64();
      posts = '{new_post(key, 1'b1, 1'b0), new_post(key), new_post(key, 1'b0, 1'b1), new_post(key)};
      arrivals = '{new_arrival(key), new_arrival(key), new_arrival(key), new_arrival(key)};
      burst(posts, arrivals, delay);
    end
    wait_idle();

    // Follow each wildcard post with two fully specified posts, which must not replay
    $display("wildcard: wildcard posts followed by fully specified posts");
    read_replays(replays_before);
    for (int i = 0; i < 8; i++) begin
      send_post(new_post(rand64(), 1'b1, 1'b0));
      post_key(key_in_bin({1'b0, 4'(i), 4'(rand32())}, model.active_seed));
      post_key(key_in_bin({1'b1, 4'(i), 4'(rand32())}, model.active_seed));
    end
    wait_idle();
    read_replays(replays_after);
    $display("  REPLAY_COUNT %0d before, %0d after", replays_before, replays_after);
    if (replays_after != replays_before) fail("posts behind wildcard posts were replayed");
    drain_live();
    check_registers();

    // Miss and hit every index of a full list, removing in shuffled and reverse order
    $display("wildcard: compares and removals at every index");
    for (int pass = 0; pass < 3; pass++) begin
      posts.delete();
      for (int i = 0; i < model.depth; i++) begin
        posts.push_back(new_post(rand64(), (i + pass) % 3 != 1, (i + pass) % 3 != 0));
        send_post(posts[i]);
      end
      foreach (posts[i]) begin
        key = posts[i][63:0];
        if (!posts[i][80]) arrive_key({rand32(), 20'(key[31:12] + 1), key[11:0]});
        if (!posts[i][81]) arrive_key({~key[63:32], 20'(rand32()), key[11:0]});
        arrive_key({key_of_post(posts[i])[63:12], 12'(key[11:0] + 1)});
      end
      arrivals.delete();
      while (posts.size() != 0) begin
        int pick;
        pick = (pass == 1) ? posts.size() - 1 : rand_below(posts.size());
        arrivals.push_back(new_arrival(key_of_post(posts[pick])));
        posts.delete(pick);
      end
      burst(none, arrivals, 0);
      wait_idle();
      check_registers();
    end

    // Return a wildcard post to a full list
    $display("wildcard: full list of %0d", model.depth);
    for (int i = 0; i < model.depth; i++) send_post(new_post(rand64(), 1'(i % 2), 1'(i % 2 == 0)));
    wildcard_post = new_post(rand64(), 1'b1, 1'b0);
    send_post(wildcard_post);
    post_key(rand64());
    arrive_key(key_of_post(wildcard_post));
    wait_idle();
    check_registers();
    drain_live();
    recover(1'b0);
    firmware_list.delete();
    check_registers();

    // Refuse a clear while an operation is queued
    $display("wildcard: clear refused while an operation is queued");
    res_ready_percent = 0;
    cycles(4);
    sends = 0;
    wildcard_post = new_post(rand64(), 1'b1, 1'b0);
    fork
      begin
        sends++;
        repeat (24) arrive_key(rand64());
        sends--;
      end
      begin
        cycles(40);
        sends++;
        send_post(wildcard_post);
        sends--;
      end
    join_none
    cycles(80);
    reg_write(REG_CONTROL, 32'h2, 1'b0);
    reg_check(REG_ERROR);
    res_ready_percent = 100;
    cycles(2);
    while (sends != 0) @(negedge clk);
    wait_idle();
    check_registers();
    arrive_key(key_of_post(wildcard_post));
    reg_write(REG_ERROR, 32'h4);
    wait_idle();
    check_registers();

    // Clear the list at idle
    $display("wildcard: clear at idle");
    posts = '{new_post(rand64(), 1'b1, 1'b0), new_post(rand64(), 1'b0, 1'b1), new_post(rand64()),
              new_post(rand64(), 1'b1, 1'b1)};
    foreach (posts[i]) send_post(posts[i]);
    wait_idle();
    check_registers();
    reg_write(REG_CONTROL, 32'h2, 1'b1);
    check_registers();
    foreach (posts[i]) arrive_key(key_of_post(posts[i]));
    wait_idle();
    check_registers();
  endtask

  // Force replays
  task automatic meta_row_case(input int gap, input bit filler_bank);
    logic [8:0] bin;
    logic [63:0] row_mate;
    logic [63:0] target;
    logic [127:0] fillers[$];
    bin = {1'b0, 7'(rand32()), 1'b0};
    row_mate = key_in_bin(bin, model.active_seed);
    target = key_in_bin(bin | 9'd1, model.active_seed);
    post_key(row_mate);
    for (int i = 0; i < gap; i++) begin
      logic [8:0] filler_bin;
      do filler_bin = random_bin(filler_bank); while (filler_bin[8:1] == bin[8:1]);
      fillers.push_back(new_post(key_in_bin(filler_bin, model.active_seed)));
    end
    wait_idle();
    fork
      begin
        post_key(target);
        foreach (fillers[i]) send_post(fillers[i]);
      end
      begin
        cycles(gap);
        arrive_key(row_mate);
      end
    join
    arrive_key(target);
    wait_idle();
  endtask

  task automatic test_replay();
    logic [63:0] keys[$];
    logic [31:0] replays;
    $display("replay: saturated traffic on a small key space");
    for (int bank = 0; bank < 2; bank++) begin
      logic [8:0] bin;
      bin = {1'(bank), 7'(rand32()), 1'b0};
      for (int i = 0; i < 2; i++) begin
        keys.push_back(key_in_bin(bin, model.active_seed));
        keys.push_back(key_in_bin(bin | 9'd1, model.active_seed));
      end
    end
    key_pool = keys;
    key_space = keys.size();
    wildcard_percent = 6;
    match_percent = 95;
    pending_limit = 4;
    res_ready_percent = 100;
    for (int chunk = 0; chunk < 12; chunk++) begin
      start_traffic();
      for (int slice = 0; slice < 10 && !model.hold; slice++) cycles(60);
      stop_traffic();
      wait_idle();
      check_registers();
      read_replays(replays);
      $display("  chunk %0d: %0d results, %0d returned, %0d replays", chunk, results_taken,
               model.return_count, replays);
      if (model.hold) recover(1'b1);
    end
    drain_live();
    recover(1'b0);
    firmware_list.delete();
    key_space = 0;

    // Post to distinct bins of bank 0 on consecutive edges
    $display("replay: posts to distinct bins of bank 0");
    begin
      logic [127:0] bank_posts[$];
      logic [8:0] used_bins[$];
      for (int i = 0; i < 8; i++) begin
        logic [8:0] bin;
        do bin = random_bin(1'b0); while (used_bins.find(b) with (b == bin).size() != 0);
        used_bins.push_back(bin);
        bank_posts.push_back(new_post(key_in_bin(bin, model.active_seed)));
      end
      foreach (bank_posts[i]) send_post(bank_posts[i]);
      foreach (bank_posts[i]) arrive_key(bank_posts[i][63:0]);
      wait_idle();
    end

    // Send a post and an arrival of one key one to three edges apart
    $display("replay: post then arrival to one bin");
    for (int delay = 1; delay <= 3; delay++) begin
      logic [31:0] replays_before;
      logic [63:0] key;
      key = rand64();
      wait_idle();
      read_replays(replays_before);
      burst('{new_post(key)}, '{new_arrival(key)}, delay);
      wait_idle();
      read_replays(replays);
      $display("  arrival %0d edges after the post: %0d replays", delay, replays - replays_before);
      if (delay == 1 && replays - replays_before != 1) fail("arrival one edge after its post did not replay once");
    end
    check_registers();

    // Hold 13 results so that a post and the pair three edges behind it fit exactly.
    // The pair must go out together, which puts the arrival's read at the edge of
    // the first post's meta write, so it replays once.
    $display("replay: post pair dispatched with room for three results");
    for (int round = 0; round < 2; round++) begin
      logic [31:0] replays_before;
      logic [63:0] key;
      int post_edge;
      bit bank;
      bank = 1'(round);
      wait_idle();
      res_ready_percent = 0;
      repeat (13) arrive_key(rand64());
      wait_status_idle();
      read_replays(replays_before);
      key = key_in_bin(random_bin(bank), model.active_seed);
      post_key(key);
      post_edge = last_post_edge;
      cycles(2);
      fork
        post_key(key_in_bin(random_bin(!bank), model.active_seed));
        arrive_key(key);
      join
      if (last_post_edge != post_edge + 3 || last_arrival_edge != post_edge + 3) begin
        fail($sformatf("pair accepted at edges %0d and %0d, expected %0d", last_post_edge, last_arrival_edge,
                       post_edge + 3));
      end
      wait_status_idle();
      read_replays(replays);
      res_ready_percent = 100;
      wait_idle();
      $display("  bank %0d: %0d replays", bank, replays - replays_before);
      if (replays - replays_before != 1) fail("arrival of the pair did not replay once with room for three results");
    end
    drain_live();
    check_registers();

    // Post to bin 2r+1 and send an arrival to bin 2r a few slots later
    $display("replay: meta row mates a few slots apart");
    for (int gap = 0; gap < 7; gap++) begin
      meta_row_case(gap, 1'b0);
      meta_row_case(gap, 1'b1);
    end
    drain_live();
    check_registers();
    read_replays(replays);
    $display("  REPLAY_COUNT %0d", replays);
  endtask

  // Check the return hold and its release
  task automatic fill_bin(input logic [8:0] bin, output logic [63:0] keys[$]);
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(key_in_bin(bin, model.active_seed));
      post_key(keys[i]);
    end
  endtask

  task automatic clear_hold();
    drain_live();
    recover(1'b0);
    firmware_list.delete();
  endtask

  task automatic test_hold();
    logic [8:0] full_bin;
    logic [63:0] keys[$];
    logic [63:0] key;
    logic [63:0] spare;
    logic [127:0] posts[$];
    logic [127:0] fifth;
    logic [127:0] probe;
    logic [31:0] count;
    int base;
    int write_edge;
    int cleared = 0;
    int held = 0;

    // Flag the arrival of a post returned only because of the hold
    $display("hold: full bin, then a post to a free bin");
    full_bin = random_bin(1'b0);
    fill_bin(full_bin, keys);
    post_key(key_in_bin(full_bin, model.active_seed));
    key = key_in_bin(random_bin(1'b1), model.active_seed);
    post_key(key);
    arrive_key(key);
    wait_idle();
    check_registers();
    clear_hold();

    // Send an arrival to the full bin a few cycles behind the fifth post
    $display("hold: arrival to the full bin behind the fifth post");
    for (int offset = 0; offset < 4; offset++) begin
      fill_bin(full_bin, keys);
      wait_idle();
      key = key_in_bin(full_bin, model.active_seed);
      fork
        post_key(key);
        begin
          cycles(offset);
          arrive_key(key);
          arrive_key(key_in_bin(full_bin, model.active_seed));
        end
      join
      clear_hold();
    end

    // Return posts dispatched beside a post returned by a full bin
    $display("hold: returns in one lane with posts in the other");
    for (int bank = 0; bank < 2; bank++) begin
      full_bin = random_bin(1'(bank));
      fill_bin(full_bin, keys);
      wait_idle();
      probe = new_post(rand64(), 1'b1, 1'b0);
      posts = '{new_post(key_in_bin(full_bin, model.active_seed)), probe,
                new_post(key_in_bin(random_bin(1'(1 - bank)), model.active_seed)),
                new_post(key_in_bin(random_bin(1'(bank)), model.active_seed))};
      foreach (posts[i]) send_post(posts[i]);
      foreach (posts[i]) arrive_key(key_of_post(posts[i]));
      wait_idle();
      check_registers();
      clear_hold();
    end

    // Return posts dispatched beside a post returned by the full list
    $display("hold: full wildcard list with fully specified posts beside it");
    for (int i = 0; i < model.depth; i++) send_post(new_post(rand64(), 1'b1, 1'b0));
    wait_idle();
    posts = '{new_post(rand64(), 1'b0, 1'b1), new_post(key_in_bin(random_bin(1'b0), model.active_seed)),
              new_post(key_in_bin(random_bin(1'b1), model.active_seed))};
    foreach (posts[i]) send_post(posts[i]);
    foreach (posts[i]) arrive_key(key_of_post(posts[i]));
    wait_idle();
    check_registers();
    clear_hold();

    // Refuse a release with a wrong count and accept the right one
    $display("hold: release refused and accepted");
    reg_write(REG_RELEASE, 32'd3);
    reg_check(REG_ERROR);
    full_bin = random_bin(1'b1);
    fill_bin(full_bin, keys);
    post_key(key_in_bin(full_bin, model.active_seed));
    post_key(rand64());
    wait_idle();
    reg_write(REG_RELEASE, firmware_taken + 1);
    check_registers();
    reg_write(REG_RELEASE, firmware_taken - 1);
    check_registers();
    reg_write(REG_ERROR, 32'h8);
    check_registers();
    recover(1'b0);
    firmware_list.delete();
    check_registers();

    // Sweep a release write across a returned post
    $display("hold: release written around a returned post");
    spare = key_in_bin(full_bin, model.active_seed);
    for (int offset = -8; offset <= 16; offset++) begin
      if (!model.hold) post_key(spare);
      wait_idle();
      count = firmware_taken;
      do key = key_in_bin(random_bin(1'(offset & 1)), model.active_seed);
      while (key_bin(key, model.active_seed) == full_bin);
      probe = new_post(key);
      start_capture();
      axi_edge();
      base = edge_count;
      write_edge = base + 19;
      fork
        begin
          while (edge_count < base + 16) @(negedge clk);
          begin
            logic [1:0] response;
            axi_write(REG_RELEASE, count, response, 0);
            if (response !== RESP_OKAY) fail("release response");
          end
        end
        begin
          while (edge_count < write_edge + offset - 6) @(negedge clk);
          send_post(probe);
        end
      join
      wait_idle();
      $display("  offset %0d: post accepted at edge %0d, write accepted at %0d, response at %0d", offset,
               last_post_edge, write_accept_edge, write_response_edge);
      resolve_release(count);
      if (model.hold) begin
        held++;
        reg_write(REG_ERROR, 32'h8);
        recover(1'b0);
        firmware_list.delete();
      end else begin
        cleared++;
      end
      check_registers();
    end
    $display("  hold cleared by %0d release writes, kept by %0d", cleared, held);
    clear_hold();

    // Release with a flagged unexpected result still queued
    $display("hold: release with a flagged result in the result queue");
    key = rand64();
    repeat (5) post_key(key);
    repeat (4) arrive_key(key);
    wait_idle();
    res_ready_percent = 0;
    arrive_key(key);
    wait_status_idle();
    count = firmware_taken;
    reg_write(REG_RELEASE, count, 1'b1);
    check_status(1'b1);
    firmware_taken = 0;
    res_ready_percent = 100;
    wait_idle();
    if (firmware_list.size() != 0) fail("the flagged arrival was not paired with the held post");
    arrive_key(key);
    wait_idle();
    check_registers();

    // Recover while firmware still holds posts
    $display("hold: recovery with a non-empty firmware list");
    full_bin = random_bin(1'b0);
    fill_bin(full_bin, keys);
    post_key(key_in_bin(full_bin, model.active_seed));
    arrive_key(keys[0]);
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 60;
    pending_limit = 32;
    start_traffic();
    cycles(300);
    stop_traffic();
    $display("  firmware holds %0d posts, took %0d", firmware_list.size(), firmware_taken);
    if (firmware_list.size() == 0) fail("no held posts for the recovery");
    recover(1'b1);
    check_registers();
    match_percent = 100;
    start_traffic();
    cycles(400);
    stop_traffic();
    wait_idle();
    check_registers();
    drain_live();
    check_registers();
  endtask

  // Check the sequence window
  task automatic test_window();
    logic [63:0] key;
    logic [63:0] keys[$];
    int mark;
    $display("window: one post live across 32768 later posts");
    key = rand64();
    post_key(key);
    keep_live(key);
    set_pool(0);
    wildcard_percent = 0;
    match_percent = 100;
    pending_limit = 8;
    res_ready_percent = 100;

    // Post the same key in later eighths
    for (int stop_at = 16384; stop_at <= 32000; stop_at += 15616) begin
      start_traffic();
      mark = 0;
      while (model.next_sequence < stop_at) begin
        cycles(64);
        if (model.next_sequence / 4096 != mark) begin
          mark = model.next_sequence / 4096;
          $display("  sequence %0d, %0d results", model.next_sequence, results_taken);
        end
      end
      stop_traffic();
      post_key(key);
      keep_live(key);
    end

    // Approach the boundary so that a pair dispatched after the release walk
    // inserts number 32767 in the older lane and meets the closed window in the
    // younger one.
    start_traffic();
    while (model.next_sequence < 32700) cycles(16);
    stop_traffic();
    wait_idle();
    while (model.next_sequence < 32757) post_key(rand64());
    fill_bin(random_bin(1'b0), keys);
    post_key(key_in_bin(key_bin(keys[0], model.active_seed), model.active_seed));
    recover(1'b0);
    firmware_list.delete();
    for (int i = 0; i < 8; i++) post_key(key_in_bin(random_bin(1'(i % 2)), model.active_seed));
    wait_idle();
    $display("  window closed at sequence %0d, %0d posts returned", model.next_sequence, model.return_count);
    if (!model.hold || !model.error[ERROR_WINDOW]) fail("the window did not close at 32768");
    check_registers();

    // Send a post behind an arrival in the other lane into the closed window
    for (int bank = 0; bank < 2; bank++) begin
      reg_write(REG_ERROR, 32'h10);
      recover(1'b0);
      firmware_list.delete();
      arrive_key(key_in_bin(random_bin(1'(bank)), model.active_seed));
      post_key(key_in_bin(random_bin(1'(1 - bank)), model.active_seed));
      wait_idle();
      check_registers();
    end

    // Match the oldest post first after the release
    recover(1'b0);
    repeat (3) arrive_key(key);
    post_key(key);
    arrive_key(key);
    wait_idle();
    check_registers();
    begin
      logic [127:0] held[$];
      held = firmware_list;
      firmware_list.delete();
      foreach (held[i]) send_post(held[i]);
    end
    reg_write(REG_ERROR, 32'h10);
    drain_live();
    check_registers();
  endtask

  // Hold back the result port
  task automatic test_backpressure();
    int start_edge;
    int start_ops;
    int ready_cycles;
    int percents[4] = '{50, 10, 90, 30};
    real rate;
    $display("backpressure: result port held low");
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 90;
    pending_limit = 48;
    res_ready_percent = 0;
    start_traffic();
    cycles(100);
    ready_cycles = 0;
    for (int i = 0; i < 100; i++) begin
      @(negedge clk);
      if (arr_ready || post_ready) ready_cycles++;
    end
    $display("  ports ready in %0d of 100 cycles with the result port stalled", ready_cycles);
    if (ready_cycles != 0) fail("ports stay ready while the result port is stalled");

    // Toggle res_ready at random
    foreach (percents[i]) begin
      res_ready_percent = percents[i];
      cycles(600);
      $display("  res_ready %0d%%: %0d results", percents[i], results_taken);
    end

    // Measure the recovered throughput
    res_ready_percent = 100;
    cycles(200);
    start_edge = edge_count;
    start_ops = posts_accepted + arrivals_accepted;
    cycles(2000);
    rate = real'(posts_accepted + arrivals_accepted - start_ops) / real'(edge_count - start_edge);
    $display("  %0.3f operations per cycle after the stall", rate);
    if (rate < 0.9) fail($sformatf("throughput %0.3f after the stall", rate));
    stop_traffic();
    wait_idle();
    check_registers();
  endtask

  // Check the register map
  task automatic test_registers();
    logic [11:0] read_only[$] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_RETURNED, REG_ACTIVE_SEED0,
                                  REG_ACTIVE_SEED1, REG_ACTIVE_SEED2, REG_ARRIVAL_COUNT, REG_POST_COUNT,
                                  REG_MATCH_COUNT, REG_UNEXPECTED_COUNT, REG_RETURN_COUNT,
                                  REG_LIVE_POSTS, REG_WILDCARD_LIVE, REG_SEQUENCE};
    logic [11:0] unmapped[$] = '{12'h01C, 12'h02C, 12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100,
                                 12'h7F0, 12'hFFC};
    logic [11:0] shadows[$] = '{REG_SEED0, REG_SEED1, REG_SEED2};
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [63:0] key;
    logic [71:0] seed;
    logic [71:0] old_seed;
    logic [8:0] bin;
    logic [63:0] keys[$];
    int sends;

    // Read the reset values
    $display("registers: reset values");
    reg_check(REG_ID);
    reg_check(REG_CONFIG);
    reg_check(REG_CONTROL);
    reg_check(REG_RELEASE);
    reg_check(REG_REPLAY_COUNT);
    check_registers();

    // Write the read-only registers
    $display("registers: writes to read-only registers");
    foreach (read_only[i]) reg_write(read_only[i], rand32());
    foreach (read_only[i]) if (read_only[i] != REG_STATUS) reg_check(read_only[i]);
    check_registers();

    // Access unmapped addresses
    $display("registers: unmapped addresses");
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'h0);
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'h1);
      reg_check(REG_ERROR);
      reg_write(unmapped[i], rand32());
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
    end
    check_registers();

    // Vary address bits 1:0 and the strobes
    $display("registers: address bits 1:0 and strobes");
    for (int offset = 0; offset < 4; offset++) begin
      reg_check(REG_ID | 12'(offset));
      reg_write(REG_SEED1 | 12'(offset), rand32());
      reg_check(REG_SEED1);
    end

    // Try every write order with slow and fast responses
    $display("registers: write orders");
    for (int order = 0; order < 3; order++) begin
      axi_slow_response = order == 1;
      foreach (shadows[i]) begin
        reg_write(shadows[i], rand32(), 1'b1, order);
        reg_check(shadows[i]);
      end
    end
    axi_slow_response = 0;
    check_registers();

    // Present a write and a read together
    $display("registers: write and read presented together");
    for (int i = 0; i < 6; i++) begin
      data = rand32();
      fork
        axi_write(shadows[i % 3], data, write_response, i % 3);
        axi_read(shadows[i % 3], read_data, read_response);
      join
      void'(model.write_register(shadows[i % 3], data, 1'b1));
      if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) fail("responses of the paired accesses");
      if (i % 3 == 0 && read_data !== model.read_register(shadows[i % 3], read_response)) begin
        fail($sformatf("read beside a write of %03h gave %08h", shadows[i % 3], read_data));
      end
    end

    // Refuse a seed apply while a post is live
    $display("registers: seed apply refused with a live post");
    old_seed = model.active_seed;
    key = rand64();
    post_key(key);
    seed = {rand32(), rand32(), rand32()};
    reg_write(REG_SEED0, seed[31:0]);
    reg_write(REG_SEED1, seed[63:32]);
    reg_write(REG_SEED2, {24'(rand32()), seed[71:64]});
    wait_idle();
    reg_write(REG_CONTROL, 32'h1, 1'b1);
    check_registers();
    arrive_key(key);
    wait_idle();
    reg_write(REG_ERROR, 32'h2);
    check_registers();

    // Refuse it while an operation is queued, even with no live post
    res_ready_percent = 0;
    sends = 1;
    fork
      begin
        repeat (24) arrive_key(rand64());
        sends = 0;
      end
    join_none
    cycles(80);
    reg_write(REG_CONTROL, 32'h1, 1'b0);
    reg_check(REG_ERROR);
    reg_check(REG_ACTIVE_SEED0);
    res_ready_percent = 100;
    while (sends != 0) @(negedge clk);
    wait_idle();
    reg_write(REG_ERROR, 32'h2);

    // Apply it at idle with no live post
    $display("registers: seed applied at idle");
    reg_write(REG_CONTROL, 32'h1, 1'b1);
    check_registers();
    if (model.active_seed == old_seed) fail("seed not changed by the test");

    // Fill bins chosen with the old and the new seed
    bin = random_bin(1'b0);
    for (int i = 0; i < 5; i++) begin
      do key = key_in_bin(bin, old_seed); while (key_bin(key, model.active_seed) == bin);
      post_key(key);
    end
    wait_idle();
    check_registers();
    for (int i = 0; i < 5; i++) post_key(key_in_bin(bin, model.active_seed));
    wait_idle();
    check_registers();
    drain_live();
    recover(1'b0);
    firmware_list.delete();

    // Read the counters after traffic
    $display("registers: counters after traffic");
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 80;
    start_traffic();
    for (int i = 0; i < 10; i++) begin
      cycles(40);
      reg_check(REG_ID);
      reg_check(REG_ACTIVE_SEED1);
    end
    stop_traffic();
    wait_idle();
    check_registers();
  endtask

  // Reset each domain alone
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] keys[$];
    logic [63:0] key;
    logic [31:0] seed_word;
    live_post_t live_before[$];
    int walk_cycles;
    bit read_done;
    bit status_done;
    int requests;

    // Reset the core in mid-traffic, just after a read is accepted
    $display("resets: core reset in mid-traffic");
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 70;
    res_ready_percent = 100;
    start_traffic();
    cycles(300);
    model.live_list(live_before);
    read_done = 0;
    requests = read_requests;
    fork
      begin
        axi_read(REG_ID, data, response);
        if (data !== ID_VALUE || response !== RESP_OKAY) fail("read across the core reset");
        read_done = 1;
      end
    join_none
    do @(negedge clk); while (read_requests == requests);
    $display("  %0d live posts before the reset", live_before.size());
    core_reset(12);
    status_done = 0;
    fork
      begin
        logic [31:0] status;
        axi_read(REG_STATUS, status, response);
        if (status[2] || status[3]) fail($sformatf("AXI request accepted during the walk, STATUS %08h", status));
        status_done = 1;
      end
    join_none
    wait_walk(walk_cycles);
    $display("  walk of %0d cycles", walk_cycles);
    while (!status_done) @(negedge clk);
    cycles(300);
    stop_traffic();
    wait_idle();
    check_registers();
    foreach (live_before[i]) if (i < 16) arrive_key(live_before[i].key);
    wait_idle();
    check_registers();
    if (!read_done) fail("read accepted before the core reset was never answered");

    // Present transfers in the first cycle after a core reset
    $display("resets: transfers presented in the first cycle after the core reset");
    key = rand64();
    post_key(key);
    wait_idle();
    core_reset(8);
    fork
      post_key(key);
      begin
        cycles(1);
        arrive_key(key);
      end
      begin
        logic [31:0] status;
        axi_read(REG_STATUS, status, response);
        if (status[2]) fail("AXI read accepted during the walk");
      end
      wait_walk(walk_cycles);
    join
    wait_idle();
    check_registers();

    // Reset the AXI side in mid-traffic
    $display("resets: AXI reset in mid-traffic");
    seed_word = rand32();
    reg_write(REG_SEED0, seed_word);
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR);
    start_traffic();
    cycles(200);
    axi_reset(8);
    reg_check(REG_SEED0);
    cycles(200);
    stop_traffic();
    wait_idle();
    check_registers();

    // Present a write in the first cycle after an AXI reset
    axi_reset(4);
    reg_write(REG_SEED2, rand32());
    reg_check(REG_SEED2);
    check_registers();

    // Reset the core at idle with live wildcard entries and the hold set
    $display("resets: core reset at idle with wildcard entries and the hold");
    for (int i = 0; i < 3; i++) begin
      key = rand64();
      keys.push_back(key);
      send_post(new_post(key, 1'b1, 1'b0));
    end
    fill_bin(random_bin(1'b1), keys);
    post_key(key_in_bin(key_bin(keys[3], model.active_seed), model.active_seed));
    wait_idle();
    check_registers();
    cycles(300);
    core_reset(8);
    wait_walk(walk_cycles);
    cycles(20);
    arrive_key(keys[0]);
    post_key(keys[1]);
    wait_idle();
    check_registers();
    arrive_key(keys[1]);

    // Write the seed and release the hold after a long idle
    $display("resets: seed write and hold release at idle");
    wait_idle();
    cycles(300);
    seed_word = rand32();
    reg_write(REG_SEED1, seed_word);
    cycles(300);
    reg_check(REG_SEED1);
    keys.delete();
    fill_bin(random_bin(1'b0), keys);
    post_key(key_in_bin(key_bin(keys[0], model.active_seed), model.active_seed));
    wait_idle();
    cycles(300);
    recover(1'b0);
    firmware_list.delete();
    cycles(300);
    check_registers();
    drain_live();
    check_registers();
  endtask

  // Mix random traffic with firmware work
  task automatic release_in_traffic();
    logic [31:0] count;
    logic [1:0] response;
    wait_idle();
    count = firmware_taken;
    start_capture();
    start_traffic();
    cycles(rand_below(30));
    axi_write(REG_RELEASE, count, response, rand_below(3));
    if (response !== RESP_OKAY) fail("release response");
    cycles(rand_below(30));
    stop_traffic();
    wait_idle();
    resolve_release(count);
  endtask

  task automatic test_random();
    logic [31:0] replays;
    logic [11:0] constant_registers[$] = '{REG_ID, REG_CONFIG, REG_SEED0, REG_SEED1, REG_SEED2,
                                           REG_ACTIVE_SEED0, REG_ACTIVE_SEED1, REG_ACTIVE_SEED2};
    $display("random: mixed traffic");
    for (int chunk = 0; chunk < 24; chunk++) begin
      int choice;
      choice = rand_below(4);
      if (choice == 0) set_pool(6);
      else if (choice == 1) set_pool(24);
      else set_pool(0);
      wildcard_percent = rand_below(16);
      match_percent = 50 + rand_below(46);
      post_percent = 40 + rand_below(61);
      arrival_percent = 40 + rand_below(61);
      pending_limit = 8 + rand_below(56);
      res_ready_percent = rand_below(2) ? 100 : 20 + rand_below(81);
      axi_slow_response = rand_below(2);
      $display("  chunk %0d: keys %0d, wildcard %0d%%, match %0d%%, post %0d%%, arrival %0d%%, ready %0d%%", chunk,
               key_space, wildcard_percent, match_percent, post_percent, arrival_percent, res_ready_percent);

      // Run traffic with register accesses, cut short once the hold is set
      start_traffic();
      for (int i = 0; i < 8 && !(model.hold && i > 1); i++) begin
        cycles(40 + rand_below(120));
        choice = rand_below(4);
        if (choice == 0) reg_write(12'(REG_SEED0 + 4 * rand_below(3)), rand32(), 1'b0);
        else reg_check(constant_registers[rand_below(constant_registers.size())]);
      end
      stop_traffic();
      wait_idle();
      check_registers();

      // Do firmware work at idle
      choice = rand_below(10);
      if (model.hold) begin
        if (choice < 3) release_in_traffic();
        else if (choice < 5) begin
          reg_write(REG_RELEASE, firmware_taken + 1 + rand_below(3));
          reg_write(REG_ERROR, 32'h8);
        end
        if (model.hold) recover(1'b1);
      end else if (choice == 0) begin
        reg_write(REG_CONTROL, 32'h2, 1'b1);
      end else if (choice == 1 || model.live_posts > 200) begin
        drain_live();
        reg_write(REG_SEED0, rand32());
        reg_write(REG_SEED1, rand32());
        reg_write(REG_SEED2, rand32());
        reg_write(REG_CONTROL, 32'h1, 1'b1);
      end
      wait_idle();
      check_registers();
      read_replays(replays);
      $display("    %0d results, %0d returned, %0d replays, %0d live", results_taken, model.return_count,
               replays, model.live_posts);
    end
    post_percent = 100;
    arrival_percent = 100;
    axi_slow_response = 0;
    drain_live();
    if (model.hold) recover(1'b0);
    firmware_list.delete();
    check_registers();
  endtask

  // Give each run a process of its own, which keeps every compiled process small
  event run_start;
  bit run_done = 0;
  string run_names[$] = '{"workload", "latency", "ordering", "wildcard", "replay", "hold", "window", "backpressure", "registers", "resets", "random"};

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ordering") begin
      test_ordering();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "wildcard") begin
      test_wildcard();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "replay") begin
      test_replay();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "hold") begin
      test_hold();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "window") begin
      test_window();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "resets") begin
      test_resets();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "random") begin
      test_random();
      run_done = 1;
    end
  end

  // Select and finish the run
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    foreach (test_name[i]) random_state = random_state * 31 + test_name[i];
    if (random_state == 0) random_state = 1;
    $display("test %s seed %0d", test_name, seed);
    if (run_names.find(name) with (name == test_name).size() == 0) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end

    power_on();
    ->run_start;
    while (!run_done) @(negedge clk);

    wait_idle();
    if (expected.size() != 0) fail($sformatf("%0d results never issued", expected.size()));
    $display("%0d posts, %0d arrivals, %0d results in %0d cycles", posts_accepted, arrivals_accepted,
             results_taken, edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
