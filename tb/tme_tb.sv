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
  int result_edge = 0;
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

  // Sort the operations accepted in the measured workload window
  bit measure_on = 0;
  int unsigned measured_kept = 0;
  int unsigned measured_kept_wildcard = 0;
  int unsigned measured_returned = 0;
  int unsigned measured_bin_matches = 0;
  int unsigned measured_wildcard_matches = 0;
  int unsigned measured_unexpected = 0;
  int unsigned measured_live_peak = 0;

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
  int read_accept_edge = 0;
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

  function automatic void measure_op(input bit is_post, input logic [127:0] data, input bit produced,
                                     input logic [63:0] result);
    if (is_post && produced) measured_returned++;
    else if (is_post) begin
      measured_kept++;
      if (is_wildcard_post(data)) measured_kept_wildcard++;
    end else if (result[49:48] == KIND_UNEXPECTED) measured_unexpected++;
    else if (result[50]) measured_wildcard_matches++;
    else measured_bin_matches++;
    if (model.live_posts > measured_live_peak) measured_live_peak = model.live_posts;
  endfunction

  function automatic void accept_op(input bit is_post, input logic [127:0] data);
    logic [63:0] result;
    bit produced;
    if (capture_on) begin
      captured_is_post.push_back(is_post);
      captured_data.push_back(data);
      captured_edge.push_back(edge_count);
      return;
    end
    produced = apply_op(model, is_post, data, 1'b1, result);
    if (produced) expected.push_back(result);
    if (measure_on) measure_op(is_post, data, produced, result);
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
        result_edge = edge_count;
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
        read_accept_edge = edge_count;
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
                           input int order = -1, input bit quiet = 1);
    logic [1:0] response;
    logic [1:0] want;
    if (order < 0) order = rand_below(3);
    axi_write(address, data, response, order, 4'(rand32()));
    want = model.write_register(address, data, idle, quiet);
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

  // Compare one ERROR bit with the rule under test
  task automatic check_error_bit(input int index, input bit want, input string message);
    logic [31:0] data;
    reg_read(REG_ERROR, data);
    if (data[index] !== want) fail($sformatf("%s (ERROR %08h)", message, data));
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
             error_bits[7:0] == trial.error && returned_count == trial.returned &&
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
    do @(negedge clk); while (!(arr_ready === 1'b1 && post_ready === 1'b1) && edge_count - reset_rise_edge < 3000);
    walk_cycles = edge_count - reset_rise_edge;
    if (edge_count - reset_rise_edge >= 3000) fail("ports not ready after power-on reset");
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
    int end_edge;
    int start_ops;
    int start_posts;
    int start_live;
    bit start_hold;
    int operations;
    int posts;
    real rate;
    live_post_t live[$];
    $display("workload: both ports saturated, uniform keys, 5%% wildcard posts");
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 95;
    pending_limit = 48;
    res_ready_percent = 100;
    start_traffic();
    cycles(300);

    // Count operations over the saturated window
    start_hold = model.hold;
    start_edge = edge_count;
    start_ops = posts_accepted + arrivals_accepted;
    start_posts = posts_accepted;
    start_live = model.live_posts;
    measure_on = 1;
    for (int step = 1; step <= 8; step++) begin
      cycles(500);
      $display("  %0d cycles, %0d operations, %0d results, %0d live posts", edge_count - start_edge,
               posts_accepted + arrivals_accepted - start_ops, results_taken, model.live_posts);
    end
    measure_on = 0;
    end_edge = edge_count;
    operations = posts_accepted + arrivals_accepted - start_ops;
    posts = posts_accepted - start_posts;
    rate = real'(operations) / real'(end_edge - start_edge);
    model.live_list(live);
    stop_traffic();
    $display("FIGURE ops_per_cycle %0.3f", rate);

    // Sort the window's operations by outcome, as the model gave them at acceptance
    $display("  window of edges %0d to %0d: %0d posts and %0d arrivals accepted", start_edge, end_edge - 1, posts,
             operations - posts);
    $display("  posts kept %0d (%0d wildcard), posts returned %0d", measured_kept, measured_kept_wildcard,
             measured_returned);
    $display("  arrivals matched by a bin post %0d, matched by a wildcard post %0d, unexpected %0d",
             measured_bin_matches, measured_wildcard_matches, measured_unexpected);
    $display("  live posts %0d at the start of the window, %0d at the end, at most %0d", start_live, live.size(),
             measured_live_peak);
    if (live.size() != 0) begin
      $display("  oldest live post %0d sequence numbers behind the next", model.age(live[0].sequence_number));
    end

    // Fail a window in which the engine returned posts instead of keeping them
    if (measured_kept + measured_returned != posts ||
        measured_bin_matches + measured_wildcard_matches + measured_unexpected != operations - posts) begin
      fail("window counts do not add up to the operations accepted");
    end
    if (start_hold) fail("return hold set before the measured window");
    if (measured_returned != 0) fail($sformatf("%0d posts returned in the measured window", measured_returned));
    if (model.hold) fail("return hold set at the end of the measured window");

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
    logic [63:0] keys[$];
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

    // Set the list-full bit by the list rule and clear it by its own write
    $display("wildcard: list-full bit");
    for (int i = 0; i < model.depth; i++) send_post(new_post(rand64(), 1'b1, 1'(i % 2)));
    send_post(new_post(rand64(), 1'b0, 1'b1));
    wait_idle();
    check_error_bit(ERROR_WILDCARD_FULL, 1'b1, "wildcard: ERROR bit 6 not set by a list-full return");
    check_error_bit(ERROR_BIN_FULL, 1'b0, "wildcard: ERROR bit 5 set by a list-full return");
    check_registers();
    reg_write(REG_ERROR, 32'h3F);
    check_error_bit(ERROR_WILDCARD_FULL, 1'b1, "wildcard: ERROR bit 6 cleared by a write of 1 to the other bits");
    reg_write(REG_ERROR, 32'h40);
    check_error_bit(ERROR_WILDCARD_FULL, 1'b0, "wildcard: ERROR bit 6 not cleared by a write of 1 to it");
    check_registers();

    // Return a wildcard post to the full list by the hold
    $display("wildcard: return by the hold to the full list");
    send_post(new_post(rand64(), 1'b1, 1'b1));
    wait_idle();
    check_error_bit(ERROR_WILDCARD_FULL, 1'b0,
                    "wildcard: ERROR bit 6 set by a wildcard post that the hold returned to a full list");
    check_registers();
    recover(1'b0);
    firmware_list.delete();

    // Queue a post to a full bin and a wildcard post during the release walk, so
    // that they leave as one pair and meet the full bin and the full list in one cycle
    $display("wildcard: wildcard post paired behind a bin-full return");
    begin
      logic [8:0] full_bins[2];
      logic [31:0] status;
      for (int bank = 0; bank < 2; bank++) begin
        full_bins[bank] = random_bin(1'(bank));
        fill_bin(full_bins[bank], keys);
      end

      // Set the hold with a list-full return, then release it before each pair
      send_post(new_post(rand64(), 1'b1, 1'b0));
      for (int bank = 0; bank < 2; bank++) begin
        wait_idle();
        reg_write(REG_ERROR, 32'h60);
        recover(1'b0);
        firmware_list.delete();
        post_key(key_in_bin(full_bins[bank], model.active_seed));
        send_post(new_post(rand64(), 1'b1, 1'b0));
        reg_read(REG_STATUS, status);
        if (!status[3]) fail("wildcard: pair accepted after the release walk");
        wait_idle();
        check_error_bit(ERROR_BIN_FULL, 1'b1, "wildcard: ERROR bit 5 not set by a bin-full return");
        check_error_bit(ERROR_WILDCARD_FULL, 1'b0,
                        "wildcard: ERROR bit 6 set by a hold return in the cycle of a bin-full return");
        check_registers();
      end
      reg_write(REG_ERROR, 32'h20);
      drain_live();
      recover(1'b0);
      firmware_list.delete();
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

  // Poll STATUS until the release walk is over
  task automatic wait_release_walk();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[3] && polls < 200);
    if (status[3]) fail("release walk still running after 200 polls");
  endtask

  // Present a post to a full bin and, around its return, one access: a read of
  // RETURN_COUNT or a write of 1 to ERROR bit 5. Gives the access's issue edge,
  // the returned post's result edge and the value read back.
  task automatic access_beside_return(input logic [8:0] bin, input int lead, input bit is_write,
                                      output int access_edge, output int return_edge,
                                      output logic [31:0] value);
    logic [127:0] post;
    logic [1:0] response;
    int base;
    post = new_post(key_in_bin(bin, model.active_seed));
    wait_idle();
    wait_release_walk();
    axi_edge();
    base = edge_count;
    fork
      begin
        while (edge_count < base + 16) @(negedge clk);
        if (is_write) begin
          axi_write(REG_ERROR, 32'h20, response, 0);
          access_edge = write_accept_edge;
        end else begin
          axi_read(REG_RETURN_COUNT, value, response);
          access_edge = read_accept_edge;
        end
        if (response !== RESP_OKAY) fail("hold: error response to an access beside a bin-full return");
      end
      begin
        while (edge_count < base + lead) @(negedge clk);
        send_post(post);
      end
    join
    wait_idle();
    return_edge = result_edge;
    if (is_write) reg_read(REG_ERROR, value);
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

    // Set the bin-full bit by the bin rule and clear it by its own write
    $display("hold: bin-full bit");
    full_bin = random_bin(1'b1);
    fill_bin(full_bin, keys);
    post_key(key_in_bin(full_bin, model.active_seed));
    wait_idle();
    check_error_bit(ERROR_BIN_FULL, 1'b1, "hold: ERROR bit 5 not set by a bin-full return");
    check_error_bit(ERROR_WILDCARD_FULL, 1'b0, "hold: ERROR bit 6 set by a bin-full return");
    check_registers();
    reg_write(REG_ERROR, 32'h5F);
    check_error_bit(ERROR_BIN_FULL, 1'b1, "hold: ERROR bit 5 cleared by a write of 1 to the other bits");
    reg_write(REG_ERROR, 32'h20);
    check_error_bit(ERROR_BIN_FULL, 1'b0, "hold: ERROR bit 5 not cleared by a write of 1 to it");
    check_registers();

    // Return posts to the full bin and to a free bin by the hold
    $display("hold: returns by the hold leave the bin-full bit clear");
    post_key(key_in_bin(full_bin, model.active_seed));
    post_key(key_in_bin(random_bin(1'b0), model.active_seed));
    wait_idle();
    check_error_bit(ERROR_BIN_FULL, 1'b0, "hold: ERROR bit 5 set by a post that the hold returned to a full bin");
    check_registers();
    clear_hold();

    // Sweep a write of 1 to ERROR bit 5 across a bin-full return. RETURN_COUNT
    // and the error bits take a commit's events at the same edge, so reads of the
    // counter in the same sweep show which write lands in the cycle of the event.
    $display("hold: bin-full bit cleared around a bin-full return");
    begin
      int access_edge;
      int return_edge;
      int first_new = 1000;
      int last_old = -1000;
      int same_cycle;
      int offset;
      bit same_seen = 0;
      logic [31:0] counted;
      logic [31:0] value;
      full_bin = random_bin(1'b0);
      fill_bin(full_bin, keys);

      // Find the first read that counts the return
      for (int lead = 4; lead <= 20; lead++) begin
        counted = model.return_count;
        access_beside_return(full_bin, lead, 1'b0, access_edge, return_edge, value);
        $display("  read %0d cycles from the result: RETURN_COUNT %0d of %0d", access_edge - return_edge, value,
                 counted + 1);
        if (value == counted + 1 && access_edge - return_edge < first_new) first_new = access_edge - return_edge;
        else if (value == counted && access_edge - return_edge > last_old) last_old = access_edge - return_edge;
        else if (value != counted && value != counted + 1) fail("hold: RETURN_COUNT beside a bin-full return");
        recover(1'b0);
        firmware_list.delete();
      end
      if (first_new != last_old + 1) begin
        fail($sformatf("hold: RETURN_COUNT beside a return changes at no single cycle (old to %0d, new from %0d)",
                       last_old, first_new));
      end
      same_cycle = first_new - 1;

      // Keep the bit when the write lands in the event's cycle or earlier
      for (int lead = 4; lead <= 20; lead++) begin
        access_beside_return(full_bin, lead, 1'b1, access_edge, return_edge, value);
        offset = access_edge - return_edge - same_cycle;
        $display("  write %0d cycles from the bin-full event: ERROR %08h", offset, value);
        if (offset == 0) same_seen = 1;
        if (offset == 0 && !value[ERROR_BIN_FULL]) begin
          fail("hold: ERROR bit 5 clear after a write in the cycle of a bin-full return");
        end else if (offset < 0 && !value[ERROR_BIN_FULL]) begin
          fail($sformatf("hold: ERROR bit 5 clear after a write %0d cycles ahead of a bin-full return", -offset));
        end else if (offset > 0 && value[ERROR_BIN_FULL]) begin
          fail($sformatf("hold: ERROR bit 5 still set after a write %0d cycles behind a bin-full return", offset));
        end
        model.error[ERROR_BIN_FULL] = offset <= 0;
        recover(1'b0);
        firmware_list.delete();
      end
      if (!same_seen) fail("hold: no clearing write landed in the cycle of a bin-full return");
      reg_write(REG_ERROR, 32'h20);
      check_registers();
      clear_hold();
    end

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

    // Queue a wildcard post and a post to a full bin during the release walk, so
    // that they leave as one pair and meet the full list and the full bin in one cycle
    $display("hold: post to a full bin paired behind a list-full return");
    begin
      logic [8:0] full_bins[2];
      logic [31:0] status;
      for (int i = 0; i < model.depth; i++) send_post(new_post(rand64(), 1'b1, 1'b0));
      for (int bank = 0; bank < 2; bank++) begin
        full_bins[bank] = random_bin(1'(bank));
        fill_bin(full_bins[bank], keys);
      end

      // Set the hold with a bin-full return, then release it before each pair
      post_key(key_in_bin(full_bins[0], model.active_seed));
      for (int bank = 0; bank < 2; bank++) begin
        wait_idle();
        reg_write(REG_ERROR, 32'h60);
        recover(1'b0);
        firmware_list.delete();
        send_post(new_post(rand64(), 1'b0, 1'b1));
        post_key(key_in_bin(full_bins[bank], model.active_seed));
        reg_read(REG_STATUS, status);
        if (!status[3]) fail("hold: pair accepted after the release walk");
        wait_idle();
        check_error_bit(ERROR_WILDCARD_FULL, 1'b1, "hold: ERROR bit 6 not set by a list-full return");
        check_error_bit(ERROR_BIN_FULL, 1'b0,
                        "hold: ERROR bit 5 set by a hold return in the cycle of a list-full return");
        check_registers();
      end
      reg_write(REG_ERROR, 32'h40);
      clear_hold();
    end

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
    // Fill the wildcard list, which the closed window returns a post to further on
    for (int i = 0; i < model.depth; i++) send_post(new_post(rand64(), 1'b1, 1'b0));
    if (model.next_sequence > 32757) fail("window: wildcard list filled beyond sequence 32757");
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

    // Return posts to the full bin and to the full list by the closed window
    $display("window: returns to a full bin and a full list");
    begin
      logic [127:0] held[$];
      held = firmware_list;
      reg_write(REG_ERROR, 32'h70);
      recover(1'b0);
      post_key(key_in_bin(key_bin(keys[0], model.active_seed), model.active_seed));
      wait_idle();
      check_error_bit(ERROR_WINDOW, 1'b1, "window: ERROR bit 4 not set by a window return to a full bin");
      check_error_bit(ERROR_BIN_FULL, 1'b0, "window: ERROR bit 5 set by a post that the window returned to a full bin");
      check_registers();
      reg_write(REG_ERROR, 32'h10);
      recover(1'b0);
      send_post(new_post(rand64(), 1'b1, 1'b0));
      wait_idle();
      check_error_bit(ERROR_WINDOW, 1'b1, "window: ERROR bit 4 not set by a window return to a full list");
      check_error_bit(ERROR_WILDCARD_FULL, 1'b0,
                      "window: ERROR bit 6 set by a wildcard post that the window returned to a full list");
      check_registers();
      firmware_list = held;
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

    // Return the same kinds of post by the capacity rules once the window is open
    $display("window: bin-full and list-full returns with the window open");
    if (model.window_closed() || model.hold) fail("window: closed or held before the capacity returns");
    post_key(key_in_bin(key_bin(keys[0], model.active_seed), model.active_seed));
    wait_idle();
    check_error_bit(ERROR_BIN_FULL, 1'b1, "window: ERROR bit 5 not set by a bin-full return with the window open");
    reg_write(REG_ERROR, 32'h20);
    recover(1'b0);
    firmware_list.delete();
    send_post(new_post(rand64(), 1'b1, 1'b0));
    wait_idle();
    check_error_bit(ERROR_WILDCARD_FULL, 1'b1,
                    "window: ERROR bit 6 not set by a list-full return with the window open");
    reg_write(REG_ERROR, 32'h40);
    recover(1'b0);
    firmware_list.delete();
    check_registers();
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
    logic [11:0] unmapped[$] = '{12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100,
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

    // Read the revision in ID
    $display("registers: ID revision");
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("registers: ID reads %08h, expected %08h (revision 3)", data, ID_VALUE));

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

    // Keep the full bits through an AXI reset and clear them with a core reset
    $display("resets: bin-full and list-full bits across an AXI reset and a core reset");
    fill_bin(random_bin(1'b1), keys);
    post_key(key_in_bin(key_bin(keys[0], model.active_seed), model.active_seed));
    wait_idle();
    recover(1'b0);
    firmware_list.delete();
    while (model.wildcard_live() < model.depth) send_post(new_post(rand64(), 1'b0, 1'b1));
    send_post(new_post(rand64(), 1'b1, 1'b0));
    wait_idle();
    check_error_bit(ERROR_BIN_FULL, 1'b1, "resets: ERROR bit 5 not set by a bin-full return");
    check_error_bit(ERROR_WILDCARD_FULL, 1'b1, "resets: ERROR bit 6 not set by a list-full return");
    axi_reset(8);
    check_error_bit(ERROR_BIN_FULL, 1'b1, "resets: ERROR bit 5 cleared by an AXI reset");
    check_error_bit(ERROR_WILDCARD_FULL, 1'b1, "resets: ERROR bit 6 cleared by an AXI reset");
    check_registers();
    core_reset(8);
    wait_walk(walk_cycles);
    check_error_bit(ERROR_BIN_FULL, 1'b0, "resets: ERROR bit 5 not cleared by a core reset");
    check_error_bit(ERROR_WILDCARD_FULL, 1'b0, "resets: ERROR bit 6 not cleared by a core reset");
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

  // Follow a memory self-test run at the ports
  // A run closes both ingress ports one edge after its start edge E and opens them one edge after the edge F at
  // which STATUS bit 4 falls. The sampled ready is the value before the edge, so E and F are two edges before the
  // first samples that see the change.
  bit run_watch = 0;
  int run_start_edge = -1;
  int run_end_edge = -1;
  int arrival_close_edge = -1;
  int post_close_edge = -1;
  int arrival_open_edge = -1;
  int post_open_edge = -1;
  int run_cycles = 0;
  int start_delay = -1;
  int run_read_edges[$];

  // Note the edges at which AXI4-Lite requests first show, and the first rise of the read ready once cleared
  int read_present_edge = -1;
  int write_present_edge = -1;
  int read_ready_edge = -1;
  bit read_valid_before = 0;
  bit write_valid_before = 0;
  bit read_ready_before = 0;

  always @(posedge clk) begin
    if (s_axi_arvalid && !read_valid_before) read_present_edge = edge_count;
    if (s_axi_awvalid && !write_valid_before) write_present_edge = edge_count;
    if (s_axi_arready && !read_ready_before && read_ready_edge < 0) read_ready_edge = edge_count;
    read_valid_before = s_axi_arvalid;
    write_valid_before = s_axi_awvalid;
    read_ready_before = s_axi_arready;
  end

  // Find the start and end edges of a run, and the reads accepted during it
  always @(posedge clk) begin
    if (run_watch) begin
      if (axi_phase && s_axi_arvalid && s_axi_arready) run_read_edges.push_back(edge_count);
      if (arrival_close_edge < 0 && !arr_ready) arrival_close_edge = edge_count;
      if (post_close_edge < 0 && !post_ready) post_close_edge = edge_count;
      if (arrival_close_edge >= 0 && arrival_open_edge < 0 && arr_ready) arrival_open_edge = edge_count;
      if (post_close_edge >= 0 && post_open_edge < 0 && post_ready) post_open_edge = edge_count;

      if (run_start_edge < 0 && arrival_close_edge >= 0 && post_close_edge >= 0) begin
        if (arrival_close_edge != post_close_edge) begin
          fail($sformatf("self-test: arr_ready fell before edge %0d, post_ready before edge %0d",
                         arrival_close_edge - 1, post_close_edge - 1));
        end
        run_start_edge = (arrival_close_edge > post_close_edge ? arrival_close_edge : post_close_edge) - 2;
      end

      // Hold the result stall count, because operations accepted at the start edges wait for the whole run
      if (run_start_edge >= 0 && run_end_edge < 0) begin
        stall_cycles = 0;
        if (res_valid) fail("self-test: res_valid high during the run");
        if (arrival_open_edge >= 0 && post_open_edge >= 0) begin
          if (arrival_open_edge != post_open_edge) begin
            fail($sformatf("self-test: arr_ready rose before edge %0d, post_ready before edge %0d",
                           arrival_open_edge - 1, post_open_edge - 1));
          end
          run_end_edge = (arrival_open_edge > post_open_edge ? arrival_open_edge : post_open_edge) - 2;
        end
      end
    end
  end

  task automatic arm_run_watch();
    run_start_edge = -1;
    run_end_edge = -1;
    arrival_close_edge = -1;
    post_close_edge = -1;
    arrival_open_edge = -1;
    post_open_edge = -1;
    run_read_edges.delete();
    run_watch = 1;
  endtask

  // Wait at falling edges until the next rising edge is the given one
  task automatic wait_edge(input int target, input string what);
    if (edge_count > target) fail($sformatf("%s: edge %0d already passed at edge %0d", what, target, edge_count));
    while (edge_count < target) @(negedge clk);
  endtask

  // Wait until the ports close after a start that the model took
  task automatic await_run_start(input string what);
    int deadline;
    deadline = edge_count + 64;
    while (run_start_edge < 0 && edge_count < deadline) @(negedge clk);
    if (run_start_edge < 0) begin
      fail($sformatf("%s: ports still open 64 cycles after the start write", what));
      run_watch = 0;
    end
  endtask

  // Start a run with a CONTROL write that the test expects to be taken
  task automatic start_run(input string what, input logic [31:0] control = 32'h4);
    arm_run_watch();
    reg_write(REG_CONTROL, control, 1'b1, 0);
    if (!model.testing) fail($sformatf("%s: the model refused the start", what));
    await_run_start(what);
    if (run_start_edge < 0) return;
    start_delay = run_start_edge - write_accept_edge;
    $display("  start write accepted at edge %0d, run from edge %0d", write_accept_edge, run_start_edge);
    if (start_delay < 1) fail($sformatf("%s: run starts %0d edges after the write's acceptance", what, start_delay));
  endtask

  // Wait for the ports to open and compare the result registers
  task automatic finish_run(input string what, input logic [31:0] result, input logic [31:0] failure);
    int deadline;
    logic [31:0] status;
    deadline = run_start_edge + 7000;
    while (run_end_edge < 0 && edge_count < deadline) @(negedge clk);
    run_watch = 0;
    if (run_end_edge < 0) begin
      fail($sformatf("%s: ports still closed 7000 cycles after the start", what));
      return;
    end
    run_cycles = run_end_edge - run_start_edge;
    $display("  run from edge %0d to edge %0d: %0d cycles", run_start_edge, run_end_edge, run_cycles);

    // Take 5,120 operations of the 256-row sequence and the 128-row walk as the floor
    if (run_cycles < 5248 || run_cycles > 5300) begin
      fail($sformatf("%s: run of %0d cycles, expected 5,248 to 5,300", what, run_cycles));
    end

    model.finish_self_test(result, failure);
    reg_check(REG_SELF_TEST);
    reg_check(REG_SELF_TEST_FAIL);
    reg_read(REG_STATUS, status);
    if (status[STATUS_SELF_TEST] || status[2] || status[3]) fail($sformatf("%s: STATUS %08h after the run", what, status));
  endtask

  // Keep the STATUS values read during a run
  bit poll_stop = 1;
  bit poll_running = 0;
  logic [31:0] poll_values[$];
  int poll_edges[$];

  // Poll STATUS until told to stop, keeping each value with its acceptance edge
  // Each read is followed by a free cycle, because Verilator's semaphore may hand the read port straight back to
  // the poller and starve the test's own reads.
  task automatic poll_status();
    logic [31:0] value;
    poll_running = 1;
    poll_values.delete();
    poll_edges.delete();
    while (!poll_stop) begin
      reg_read(REG_STATUS, value);
      poll_values.push_back(value);
      poll_edges.push_back(read_accept_edge);
      @(negedge clk);
    end
    poll_running = 0;
  endtask

  task automatic stop_polls();
    poll_stop = 1;
    while (poll_running) @(negedge clk);
  endtask

  // Judge the STATUS reads and the read acceptances of the last run
  task automatic check_polls(input string what);
    int last_before = -1;
    int first_after = -1;
    int widest = 0;
    bit walk_seen = 0;
    foreach (poll_edges[i]) begin
      logic [31:0] value;
      value = poll_values[i];
      if (poll_edges[i] > run_start_edge && poll_edges[i] <= run_end_edge) begin
        if (!value[STATUS_SELF_TEST] || value[1] || value[3] || value[0] !== model.hold) begin
          fail($sformatf("%s: STATUS %08h read at edge %0d of the run", what, value, poll_edges[i] - run_start_edge));
        end
        if (value[2] && poll_edges[i] < run_end_edge - 140) begin
          fail($sformatf("%s: walk bit set at edge %0d of the run", what, poll_edges[i] - run_start_edge));
        end
        if (value[2]) walk_seen = 1;
      end else if (poll_edges[i] > run_end_edge) begin
        if (value[STATUS_SELF_TEST]) fail($sformatf("%s: STATUS %08h read %0d edges after the run", what, value,
                                                    poll_edges[i] - run_end_edge));
        if (first_after < 0) first_after = poll_edges[i];
      end
    end

    // Find the last read ahead of the walk and the widest gap during the March
    foreach (run_read_edges[i]) begin
      if (run_read_edges[i] <= run_end_edge) last_before = run_read_edges[i];
      if (i > 0 && run_read_edges[i] > run_start_edge + 20 && run_read_edges[i] < run_end_edge - 140 &&
          run_read_edges[i] - run_read_edges[i - 1] > widest) begin
        widest = run_read_edges[i] - run_read_edges[i - 1];
      end
    end
    $display("  reads: widest gap %0d cycles in the March, last at edge %0d and first at edge %0d from the end%s",
             widest, last_before - run_end_edge, first_after - run_end_edge, walk_seen ? ", walk bit seen" : "");
    if (widest > 24) fail($sformatf("%s: no read accepted for %0d cycles during the March", what, widest));
    if (last_before > run_end_edge - 120) fail($sformatf("%s: read accepted %0d edges before the end of the walk", what,
                                                         run_end_edge - last_before));
    if (first_after < 0 || first_after > run_end_edge + 4) begin
      fail($sformatf("%s: read waiting through the walk accepted %0d edges after its end", what,
                     first_after - run_end_edge));
    end
  endtask

  // Write CONTROL with the start bit and expect a refusal that leaves the results alone
  task automatic refused_start(input string reason, input bit idle = 1, input bit quiet = 1, input bit ports_open = 1);
    logic [31:0] status;
    $display("  start refused: %s", reason);
    if (ports_open) arm_run_watch();
    reg_write(REG_CONTROL, 32'h4, idle, 0, quiet);
    check_error_bit(ERROR_START, 1'b1, $sformatf("selftest_refused: ERROR bit 7 not set by a start with %s", reason));
    reg_read(REG_STATUS, status);
    if (status[STATUS_SELF_TEST] !== model.testing) begin
      fail($sformatf("selftest_refused: STATUS %08h after a start with %s", status, reason));
    end
    reg_check(REG_SELF_TEST);
    reg_check(REG_SELF_TEST_FAIL);
    if (ports_open) begin
      cycles(40);
      run_watch = 0;
      if (arrival_close_edge >= 0 || post_close_edge >= 0) begin
        fail($sformatf("selftest_refused: ports closed after a start with %s", reason));
      end
    end
    reg_write(REG_ERROR, 32'h80);
    check_error_bit(ERROR_START, 1'b0, "selftest_refused: ERROR bit 7 not cleared by a write of 1 to it");
  endtask

  // Present the start write, giving the edge at which it takes effect as the last clean run did
  task automatic present_start(output int start_edge);
    logic [1:0] response;
    fork
      begin
        axi_write(REG_CONTROL, 32'h4, response, 0);
        if (response !== RESP_OKAY) fail("self-test: start write response");
      end
    join_none
    do @(negedge clk); while (!(s_axi_awvalid && s_axi_wvalid));
    start_edge = edge_count + (axi_phase ? 0 : 1) + start_delay;
  endtask

  // Read STATUS during a run
  task automatic check_status_in_run();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status !== {27'h0, 1'b1, 3'h0, model.hold}) fail($sformatf("self-test: STATUS %08h during the run", status));
  endtask

  // Check the self-test registers against the model
  task automatic check_self_test_registers();
    reg_check(REG_SELF_TEST);
    reg_check(REG_SELF_TEST_FAIL);
    reg_check(REG_ERROR);
  endtask

  // Send arrivals whose keys are words that the March leaves in the key memories
  task automatic arrive_march_words();
    logic [63:0] words[4] = '{64'h0, '1, 64'hAAAA_AAAA_AAAA_AAAA, 64'h5555_5555_5555_5555};
    foreach (words[i]) arrive_key(words[i]);
  endtask

  // Run the self-test on a good part
  task automatic test_selftest();
    logic [31:0] data;
    $display("selftest: registers at reset");
    reg_read(REG_ID, data);
    if (data !== 32'h544D_0003) fail($sformatf("selftest: ID reads %08h, expected 544d0003", data));
    check_self_test_registers();
    check_status(1'b1);

    $display("selftest: writes to SELF_TEST and SELF_TEST_FAIL");
    reg_write(REG_SELF_TEST, rand32());
    reg_write(REG_SELF_TEST_FAIL, rand32());
    check_self_test_registers();

    $display("selftest: fault-free run after reset");
    start_run("selftest");
    poll_stop = 0;
    fork
      poll_status();
    join_none
    cycles(300);
    check_self_test_registers();
    reg_check(REG_CONTROL);
    finish_run("selftest", SELF_TEST_DONE, 32'h0);
    stop_polls();
    check_polls("selftest");
    $display("FIGURE self_test_cycles %0d", run_cycles);
    check_registers();

    // Leave data and versions in every memory
    $display("selftest: fault-free run after traffic");
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 90;
    start_traffic();
    cycles(600);
    stop_traffic();
    drain_live();
    check_registers();
    start_run("selftest");
    finish_run("selftest", SELF_TEST_DONE, 32'h0);
    check_registers();

    // Match as after a reset
    $display("selftest: matching after the run");
    arrive_march_words();
    start_traffic();
    cycles(600);
    stop_traffic();
    wait_idle();
    check_registers();
    drain_live();
    check_registers();
    check_self_test_registers();
  endtask

  // Inject one memory fault through the models and read the first failure back
  task automatic test_selftest_faults();
    string fault;
    int macro;
    int row;
    int failing_bit;
    int element;
    int seen_edge;
    logic [31:0] result;
    logic [31:0] failure;
    logic [31:0] value;
    int walk_cycles;

    if (!$value$plusargs("fault=%s", fault)) fault = "";
    case (fault)
      "data": begin
        macro = 5;
        row = 0;
        failing_bit = 37;
        element = 1;
      end
      "address": begin
        macro = 2;
        row = 8;
        failing_bit = 0;
        element = 1;
      end
      "mask": begin
        macro = 7;
        row = 0;
        failing_bit = 0;
        element = 14;
      end
      default: begin
        fail($sformatf("selftest_faults: +fault=%s names no fault (data, address or mask)", fault));
        return;
      end
    endcase
    result = SELF_TEST_DONE | (32'h1 << macro);
    failure = {1'b1, 7'h0, 4'(element), 1'b0, 3'(macro), 1'b0, 7'(failing_bit), 8'(row)};
    $display("selftest_faults: %s fault, expecting SELF_TEST %08h and SELF_TEST_FAIL %08h", fault, result, failure);

    // Watch the failure appear before the run ends
    start_run("selftest_faults");
    seen_edge = -1;
    while (seen_edge < 0 && run_end_edge < 0) begin
      reg_read(REG_SELF_TEST, value);
      if (value[macro]) seen_edge = read_accept_edge;
    end
    if (seen_edge < 0) begin
      fail("selftest_faults: failure bit never read during the run");
    end else begin
      $display("  failure bit read at edge %0d of the run: SELF_TEST %08h", seen_edge - run_start_edge, value);
      if (value !== (32'h1 << macro)) fail($sformatf("selftest_faults: SELF_TEST %08h during the run", value));
      reg_read(REG_SELF_TEST_FAIL, value);
      if (value !== failure) fail($sformatf("selftest_faults: SELF_TEST_FAIL %08h during the run", value));
    end
    finish_run("selftest_faults", result, failure);
    reg_read(REG_SELF_TEST_FAIL, value);
    $display("  SELF_TEST_FAIL %08h: element %0d, macro %0d, bit %0d, row %0d, recorded %0d", value, value[23:20],
             value[18:16], value[14:8], value[7:0], value[31]);
    check_registers();

    // Clear both registers with a core reset in the middle of a failing run
    $display("selftest_faults: core reset after the failure is recorded");
    start_run("selftest_faults");
    do reg_read(REG_SELF_TEST, value); while (!value[macro] && run_end_edge < 0);
    run_watch = 0;
    core_reset(8);
    wait_walk(walk_cycles);
    $display("  walk of %0d cycles", walk_cycles);
    check_self_test_registers();
    check_registers();
  endtask

  // Refuse starts in every state that the start rule names
  task automatic test_selftest_refused();
    logic [63:0] key;
    logic [63:0] keys[$];
    logic [127:0] wildcard_post;
    logic [31:0] status;
    logic [31:0] seed_words[3];
    int sends;
    int first_cycles;
    int walk_cycles;
    int start_edge;

    $display("selftest_refused: a run to fill SELF_TEST");
    start_run("selftest_refused");
    finish_run("selftest_refused", SELF_TEST_DONE, 32'h0);
    first_cycles = run_cycles;

    $display("selftest_refused: live posts");
    key = rand64();
    post_key(key);
    wait_idle();
    refused_start("a fully specified post live");
    arrive_key(key);
    wildcard_post = new_post(rand64(), 1'b1, 1'b0);
    send_post(wildcard_post);
    wait_idle();
    refused_start("a wildcard post live");
    arrive_key(key_of_post(wildcard_post));
    wait_idle();

    // Clear a wildcard post and start in one write, the start judged with the post still live
    $display("selftest_refused: a wildcard post that the same write clears");
    send_post(new_post(rand64(), 1'b0, 1'b1));
    wait_idle();
    arm_run_watch();
    reg_write(REG_CONTROL, 32'h6, 1'b1, 0);
    check_error_bit(ERROR_START, 1'b1, "selftest_refused: ERROR bit 7 not set by a start beside a clear");
    cycles(40);
    run_watch = 0;
    if (arrival_close_edge >= 0 || post_close_edge >= 0) fail("selftest_refused: ports closed after a start beside a clear");
    check_registers();
    reg_write(REG_ERROR, 32'h80);

    // Land the write two edges after an arrival is accepted
    $display("selftest_refused: an operation in flight");
    present_start(start_edge);
    wait_edge(start_edge - 2, "selftest_refused");
    arr_valid = 1'b1;
    arr_data = new_arrival(rand64());
    arrival_taken = 0;
    @(negedge clk);
    arr_valid = 1'b0;
    if (!arrival_taken || last_arrival_edge != start_edge - 2) fail("selftest_refused: arrival not accepted ahead of the start");
    while (write_request) @(negedge clk);
    void'(model.write_register(REG_CONTROL, 32'h4, 1'b0));
    $display("  arrival accepted at edge %0d, start write taking effect at edge %0d", last_arrival_edge, start_edge);
    check_error_bit(ERROR_START, 1'b1, "selftest_refused: ERROR bit 7 not set by a start with an arrival in flight");
    reg_read(REG_STATUS, status);
    if (status[STATUS_SELF_TEST]) fail($sformatf("selftest_refused: STATUS %08h after a start beside an arrival", status));
    check_self_test_registers();
    reg_write(REG_ERROR, 32'h80);
    wait_idle();

    $display("selftest_refused: operations queued behind a stalled result port");
    res_ready_percent = 0;
    sends = 1;
    fork
      begin
        repeat (24) arrive_key(rand64());
        sends = 0;
      end
    join_none
    cycles(80);
    refused_start("operations queued", 1'b0, 1'b0, 1'b0);
    res_ready_percent = 100;
    while (sends != 0) @(negedge clk);
    wait_idle();

    $display("selftest_refused: one result waiting");
    res_ready_percent = 0;
    arrive_key(rand64());
    wait_status_idle();
    cycles(10);
    if (!res_valid) fail("selftest_refused: no result waiting");
    refused_start("a result waiting", 1'b1, 1'b0, 1'b1);
    res_ready_percent = 100;
    wait_idle();

    $display("selftest_refused: release walk");
    fill_bin(random_bin(1'b1), keys);
    post_key(key_in_bin(key_bin(keys[0], model.active_seed), model.active_seed));
    foreach (keys[i]) arrive_key(keys[i]);
    wait_idle();
    check_registers();
    reg_write(REG_RELEASE, firmware_taken);
    if (!model.hold) firmware_taken = 0;
    firmware_list.delete();
    reg_read(REG_STATUS, status);
    if (!status[3]) fail($sformatf("selftest_refused: STATUS %08h after the release", status));
    refused_start("the release walk running", 1'b1, 1'b0, 1'b1);
    reg_read(REG_STATUS, status);
    if (!status[3]) fail("selftest_refused: release walk over before the start was judged");
    reg_write(REG_ERROR, 32'h20);
    wait_release_walk();
    check_registers();

    // The AXI port is closed during the walk after a core reset, so the start waits and is judged after it
    $display("selftest_refused: start presented during the walk after a core reset");
    core_reset(8);
    fork
      begin
        logic [1:0] response;
        axi_write(REG_CONTROL, 32'h4, response, 0);
        if (response !== RESP_OKAY) fail("selftest_refused: start write response after the core reset");
      end
    join_none
    wait_walk(walk_cycles);
    arm_run_watch();
    while (write_request) @(negedge clk);
    void'(model.write_register(REG_CONTROL, 32'h4, 1'b1));
    $display("  walk of %0d cycles ended at edge %0d, start write accepted at edge %0d", walk_cycles, walk_end_edge,
             write_accept_edge);
    if (write_accept_edge < walk_end_edge - 2) fail("selftest_refused: start write accepted during the walk");
    await_run_start("selftest_refused");
    finish_run("selftest_refused", SELF_TEST_DONE, 32'h0);
    check_registers();

    $display("selftest_refused: second start during a run");
    start_run("selftest_refused");
    cycles(300);
    refused_start("a run going on", 1'b1, 1'b1, 1'b0);
    finish_run("selftest_refused", SELF_TEST_DONE, 32'h0);
    if (run_cycles != first_cycles) fail($sformatf("selftest_refused: run of %0d cycles after a second start, %0d before",
                                                   run_cycles, first_cycles));
    check_registers();

    $display("selftest_refused: seed, clear and start in one write");
    foreach (seed_words[i]) seed_words[i] = rand32();
    reg_write(REG_SEED0, seed_words[0]);
    reg_write(REG_SEED1, seed_words[1]);
    reg_write(REG_SEED2, seed_words[2]);
    start_run("selftest_refused", 32'h7);
    finish_run("selftest_refused", SELF_TEST_DONE, 32'h0);
    check_registers();
    start_traffic();
    cycles(300);
    stop_traffic();
    wait_idle();
    drain_live();
    check_registers();
  endtask

  // Write RELEASE, CONTROL, SEED0 and ERROR during a run and reset either domain during one
  task automatic test_selftest_events();
    logic [8:0] bin;
    logic [63:0] keys[$];
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] count;
    int first_cycles;
    int walk_cycles;
    int answer_cycles;

    $display("selftest_events: hold set with no post live");
    bin = random_bin(1'b0);
    fill_bin(bin, keys);
    post_key(key_in_bin(bin, model.active_seed));
    foreach (keys[i]) arrive_key(keys[i]);
    wait_idle();
    check_registers();
    if (!model.hold || model.live_posts != 0) fail("selftest_events: hold clear or posts live before the start");

    $display("selftest_events: RELEASE 100 cycles into the run");
    start_run("selftest_events");
    wait_edge(run_start_edge + 100, "selftest_events");
    count = firmware_taken;
    axi_write(REG_RELEASE, count, response, 0);
    answer_cycles = write_response_edge - write_accept_edge;
    void'(model.write_register(REG_RELEASE, count, 1'b1));
    $display("  write accepted at edge %0d of the run, answered %0d cycles later", write_accept_edge - run_start_edge,
             answer_cycles);
    if (response !== RESP_OKAY) fail("selftest_events: RELEASE response during the run");
    if (answer_cycles > 12) fail($sformatf("selftest_events: RELEASE answered %0d cycles after its acceptance", answer_cycles));
    check_error_bit(ERROR_RELEASE, 1'b1, "selftest_events: ERROR bit 3 not set by a RELEASE during the run");
    reg_check(REG_ERROR);
    reg_check(REG_RETURNED);
    check_status_in_run();

    $display("selftest_events: seed apply, clear, SEED0 and ERROR during the run");
    reg_write(REG_SEED0, rand32());
    reg_check(REG_SEED0);
    reg_write(REG_CONTROL, 32'h3, 1'b1);
    reg_check(REG_ERROR);
    reg_check(REG_ACTIVE_SEED0);
    reg_write(REG_ERROR, 32'h6);
    reg_check(REG_ERROR);
    finish_run("selftest_events", SELF_TEST_DONE, 32'h0);
    first_cycles = run_cycles;
    reg_read(REG_STATUS, status);
    if (status !== 32'h3) fail($sformatf("selftest_events: STATUS %08h after the walk, expected the hold set", status));
    check_registers();

    // Release the hold after the run
    reg_write(REG_ERROR, 32'h8);
    recover(1'b0);
    firmware_list.delete();
    check_registers();

    $display("selftest_events: RELEASE with the hold clear and AXI reset during the run");
    start_run("selftest_events");
    reg_write(REG_RELEASE, 32'h0);
    check_error_bit(ERROR_RELEASE, 1'b1, "selftest_events: ERROR bit 3 not set by a RELEASE with the hold clear");
    reg_write(REG_ERROR, 32'h8);
    check_status_in_run();
    cycles(1000);
    axi_reset(8);
    reg_check(REG_SELF_TEST);
    finish_run("selftest_events", SELF_TEST_DONE, 32'h0);
    if (run_cycles != first_cycles) fail($sformatf("selftest_events: run of %0d cycles across an AXI reset, %0d before",
                                                   run_cycles, first_cycles));
    check_registers();

    $display("selftest_events: core reset after a run");
    core_reset(8);
    wait_walk(walk_cycles);
    check_self_test_registers();
    check_registers();

    $display("selftest_events: core reset during the run");
    start_run("selftest_events");
    cycles(2000);
    run_watch = 0;
    core_reset(8);
    wait_walk(walk_cycles);
    $display("  walk of %0d cycles after the reset", walk_cycles);
    check_self_test_registers();
    check_registers();

    $display("selftest_events: matching after the reset");
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 80;
    start_traffic();
    cycles(600);
    stop_traffic();
    wait_idle();
    check_registers();
    drain_live();
    start_run("selftest_events");
    finish_run("selftest_events", SELF_TEST_DONE, 32'h0);
    check_registers();
  endtask

  // Offer posts and arrivals from the start edge through the run
  task automatic test_selftest_traffic();
    logic [63:0] keys[8];
    logic [127:0] posts[$];
    logic [127:0] arrivals[$];
    int post_edges[$];
    int arrival_edges[$];
    int start_edge;
    int senders;

    $display("selftest_traffic: calibrating the start edge");
    start_run("selftest_traffic");
    finish_run("selftest_traffic", SELF_TEST_DONE, 32'h0);
    $display("  start takes effect %0d edges after the write is accepted", start_delay);

    // Leave posts in some bins, then match them, so the meta rows hold versions
    set_pool(0);
    start_traffic();
    cycles(300);
    stop_traffic();
    drain_live();
    check_registers();

    // Pair each post with an arrival, some matching across the start and the walk
    foreach (keys[i]) keys[i] = rand64();
    posts = '{new_post(keys[0]), new_post(keys[1]), new_post(keys[2]), new_post(keys[3], 1'b1, 1'b0),
              new_post(keys[4]), new_post(keys[5])};
    arrivals = '{new_arrival(keys[0]), new_arrival(keys[2]), new_arrival(keys[1]),
                 new_arrival(key_of_post(posts[3])), new_arrival(keys[6]), new_arrival(keys[5])};

    $display("selftest_traffic: posts and arrivals from the start edge");
    arm_run_watch();
    present_start(start_edge);
    wait_edge(start_edge, "selftest_traffic");
    model.start_self_test(1'b1, 1'b1, model.live_posts);
    senders = 2;
    fork
      begin
        foreach (posts[i]) begin
          send_post(posts[i]);
          post_edges.push_back(last_post_edge);
        end
        senders--;
      end
      begin
        foreach (arrivals[i]) begin
          send_arrival(arrivals[i]);
          arrival_edges.push_back(last_arrival_edge);
        end
        senders--;
      end
    join_none
    await_run_start("selftest_traffic");
    finish_run("selftest_traffic", SELF_TEST_DONE, 32'h0);
    while (senders != 0) @(negedge clk);
    wait_idle();
    foreach (post_edges[i]) $display("  post %0d accepted at edge %0d, arrival %0d at edge %0d", i,
                                     post_edges[i] - run_start_edge, i, arrival_edges[i] - run_start_edge);

    // Accept at E and E+1, then only after the walk
    if (run_start_edge != start_edge) fail($sformatf("selftest_traffic: run started at edge %0d, expected %0d",
                                                     run_start_edge, start_edge));
    for (int i = 0; i < 2; i++) begin
      if (post_edges[i] != run_start_edge + i || arrival_edges[i] != run_start_edge + i) begin
        fail($sformatf("selftest_traffic: pair %0d accepted at edges %0d and %0d, expected %0d", i, post_edges[i],
                       arrival_edges[i], run_start_edge + i));
      end
    end
    if (post_edges[2] != run_end_edge + 2 || arrival_edges[2] != run_end_edge + 2) begin
      fail($sformatf("selftest_traffic: third pair accepted at edges %0d and %0d, ports open at %0d", post_edges[2],
                     arrival_edges[2], run_end_edge + 1));
    end
    check_registers();

    $display("selftest_traffic: traffic after the run");
    arrive_march_words();
    set_pool(0);
    wildcard_percent = 5;
    match_percent = 90;
    start_traffic();
    cycles(800);
    stop_traffic();
    wait_idle();
    check_registers();
    drain_live();
    check_registers();
  endtask

  // Present accesses in the first cycle after the run's walk and after each reset
  task automatic test_first_access();
    logic [31:0] value;
    logic [31:0] word;
    logic [1:0] response;
    int walk_cycles;
    int length;
    int presented;
    int read_edge;
    int write_edge;
    bit read_done;
    bit write_done;

    $display("first_access: a run to learn its length");
    start_run("first_access");
    finish_run("first_access", SELF_TEST_DONE, 32'h0);
    length = run_cycles;

    // Present a read and a write in the middle of the walk after the run
    $display("first_access: accesses waiting through the walk after a run");
    start_run("first_access");
    wait_edge(run_start_edge + length - 60, "first_access");
    word = rand32();
    read_done = 0;
    write_done = 0;
    fork
      begin
        axi_read(REG_SELF_TEST, value, response);
        read_edge = read_accept_edge;
        if (response !== RESP_OKAY || value !== SELF_TEST_DONE) begin
          fail($sformatf("first_access: SELF_TEST read across the walk gave %08h, response %0d", value, response));
        end
        read_done = 1;
      end
      begin
        axi_write(REG_SEED1, word, response, 0);
        write_edge = write_accept_edge;
        if (response !== RESP_OKAY) fail("first_access: SEED1 write across the walk");
        write_done = 1;
      end
    join_none
    finish_run("first_access", SELF_TEST_DONE, 32'h0);
    while (!(read_done && write_done)) @(negedge clk);
    void'(model.write_register(REG_SEED1, word, 1'b1));
    $display("  write accepted %0d and read %0d edges after the run's last edge", write_edge - run_end_edge,
             read_edge - run_end_edge);
    if (write_edge <= run_end_edge || write_edge > run_end_edge + 4) fail("first_access: write across the walk accepted late or early");
    if (read_edge <= run_end_edge || read_edge > run_end_edge + 6) fail("first_access: read across the walk accepted late or early");
    reg_check(REG_SEED1);

    // Present a read in the first cycle after the walk
    $display("first_access: read presented in the first cycle after the walk");
    start_run("first_access");
    wait_edge(run_start_edge + length + 1, "first_access");
    axi_read(REG_STATUS, value, response);
    presented = read_present_edge;
    read_edge = read_accept_edge;
    finish_run("first_access", SELF_TEST_DONE, 32'h0);
    $display("  presented at edge %0d and accepted at edge %0d from the run's last edge", presented - run_end_edge,
             read_edge - run_end_edge);
    if (run_end_edge != run_start_edge + length) fail("first_access: run length changed");
    if (response !== RESP_OKAY || value !== ({31'h0, model.hold} | 32'h2)) begin
      fail($sformatf("first_access: STATUS %08h in the first cycle after the walk", value));
    end
    if (presented > run_end_edge + 4) fail("first_access: read presented late after the walk");
    if (read_edge > presented + 1) fail("first_access: read in the first cycle after the walk waited");
    check_registers();

    $display("first_access: accesses presented in the first cycle after a core reset");
    core_reset(8);
    word = rand32();
    read_done = 0;
    write_done = 0;
    fork
      begin
        axi_read(REG_STATUS, value, response);
        read_edge = read_accept_edge;
        if (response !== RESP_OKAY || value !== 32'h2) fail($sformatf("first_access: STATUS %08h after the core reset", value));
        read_done = 1;
      end
      begin
        axi_write(REG_SEED2, word, response, 0);
        write_edge = write_accept_edge;
        if (response !== RESP_OKAY) fail("first_access: SEED2 write after the core reset");
        write_done = 1;
      end
    join_none
    wait_walk(walk_cycles);
    while (!(read_done && write_done)) @(negedge clk);
    void'(model.write_register(REG_SEED2, word, 1'b1));
    $display("  walk ended at edge %0d, write accepted at %0d and read at %0d", walk_end_edge - reset_rise_edge,
             write_edge - reset_rise_edge, read_edge - reset_rise_edge);
    if (write_edge < walk_end_edge - 2 || write_edge > walk_end_edge + 4) fail("first_access: write after the core reset accepted late or early");
    if (read_edge < walk_end_edge - 2 || read_edge > walk_end_edge + 6) fail("first_access: read after the core reset accepted late or early");
    check_registers();

    $display("first_access: accesses presented in the first cycle after an AXI reset");
    axi_reset(8);
    presented = edge_count;
    read_ready_edge = -1;
    word = rand32();
    read_done = 0;
    write_done = 0;
    fork
      begin
        axi_read(REG_ID, value, response);
        read_edge = read_accept_edge;
        if (response !== RESP_OKAY || value !== ID_VALUE) fail($sformatf("first_access: ID %08h after the AXI reset", value));
        read_done = 1;
      end
      begin
        axi_write(REG_SEED0, word, response, 0);
        write_edge = write_accept_edge;
        if (response !== RESP_OKAY) fail("first_access: SEED0 write after the AXI reset");
        write_done = 1;
      end
    join_none
    while (!(read_done && write_done)) @(negedge clk);
    void'(model.write_register(REG_SEED0, word, 1'b1));
    $display("  write accepted %0d and read %0d edges after axi_rst_n rose, read ready from edge %0d", write_edge - presented,
             read_edge - presented, read_ready_edge - presented);
    if (read_ready_edge < 0 || read_edge > read_ready_edge + 2) fail("first_access: read after the AXI reset waited past its ready");
    if (write_edge - presented > 16 || read_edge - presented > 16) fail("first_access: access after the AXI reset waited");
    check_registers();

    // Start a run right after the AXI reset as well
    start_run("first_access");
    finish_run("first_access", SELF_TEST_DONE, 32'h0);
    check_registers();
  endtask

  // Commit to one even bin of lane 0 at every spacing of the version window
  task automatic window_case(input int gap, input bit row_mate, input int expected);
    logic [8:0] bin;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    bin = {1'b0, 7'(rand32()), 1'b0};
    first = key_in_bin(bin, model.active_seed);
    second = key_in_bin(row_mate ? bin | 9'd1 : bin, model.active_seed);
    post_key(first);
    post_key(second);
    wait_idle();
    read_replays(replays_before);

    // Wake the engine with an arrival in the other lane, then send the pair gap edges apart
    fork
      arrive_key(key_in_bin(random_bin(1'b1), model.active_seed));
      begin
        cycles(2);
        arrive_key(first);
        cycles(gap - 1);
        arrive_key(second);
      end
    join
    wait_idle();
    read_replays(replays_after);
    $display("  %s bin, arrivals %0d edges apart: %0d replays", row_mate ? "row-mate" : "same", gap, replays_after - replays_before);
    if (replays_after - replays_before != expected) begin
      fail($sformatf("version_window: %0d replays with the %s bin %0d edges behind, expected %0d", replays_after - replays_before,
                     row_mate ? "row-mate" : "same", gap, expected));
    end
  endtask

  task automatic test_version_window();
    logic [8:0] bin;
    logic [63:0] keys[$];
    logic [31:0] replays_before;
    logic [31:0] replays_after;

    // Two matching arrivals to one bin or to its row-mate, gap edges apart
    $display("version_window: second commit behind the first");
    for (int gap = 1; gap <= 5; gap++) begin
      window_case(gap, 1'b0, gap <= 3);
      window_case(gap, 1'b1, gap == 3);
    end
    check_registers();

    // Commit three times to one bin back to back, each replay restarting the next arrival
    $display("version_window: three commits to one bin");
    for (int round = 0; round < 4; round++) begin
      bin = {1'b0, 7'(rand32()), 1'b0};
      fill_bin(bin, keys);
      wait_idle();
      read_replays(replays_before);
      fork
        arrive_key(key_in_bin(random_bin(1'b1), model.active_seed));
        begin
          cycles(2);
          foreach (keys[i]) if (i < 3) arrive_key(keys[i]);
        end
      join
      wait_idle();
      read_replays(replays_after);
      $display("  round %0d: %0d replays", round, replays_after - replays_before);
      if (replays_after - replays_before != 2) fail($sformatf("version_window: %0d replays for three back-to-back commits, expected 2",
                                              replays_after - replays_before));
      arrive_key(keys[3]);
    end
    check_registers();

    // Space three commits to one bin four slots apart, outside each other's window
    $display("version_window: three commits four slots apart");
    for (int round = 0; round < 4; round++) begin
      bin = {1'b0, 7'(rand32()), 1'b0};
      fill_bin(bin, keys);
      wait_idle();
      read_replays(replays_before);
      fork
        arrive_key(key_in_bin(random_bin(1'b1), model.active_seed));
        begin
          cycles(2);
          arrive_key(keys[0]);
          cycles(3);
          arrive_key(keys[1]);
          cycles(3);
          arrive_key(keys[2]);
        end
      join
      wait_idle();
      read_replays(replays_after);
      $display("  round %0d: %0d replays", round, replays_after - replays_before);
      if (replays_after - replays_before != 0) fail($sformatf("version_window: %0d replays for commits four slots apart", replays_after - replays_before));
      arrive_key(keys[3]);
    end
    check_registers();
  endtask

  // Offer a transfer at every port across the fall of each reset and check the handshake outputs from the edge at
  // which each port closes (Interface, Resets). Each case starts from a power-on reset of its own.
  int edge_fails = 0;

  function automatic void edge_fail(input string message);
    edge_fails++;
    fail(message);
  endfunction

  // Drop the AXI4-Lite requests that were taken, and count the responses taken
  int edge_writes_taken = 0;
  int edge_reads_taken = 0;
  int edge_responses = 0;
  bit edge_on = 0;

  always @(posedge clk) begin
    if (axi_phase && edge_on) begin
      if (s_axi_awvalid && s_axi_awready) edge_writes_taken++;
      if (s_axi_arvalid && s_axi_arready) edge_reads_taken++;
      if (s_axi_bvalid && s_axi_bready) begin
        edge_responses++;
        if (s_axi_bresp !== RESP_OKAY) edge_fail($sformatf("reset_edges: write response %0d", s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        edge_responses++;
        if (s_axi_rresp !== RESP_OKAY) edge_fail($sformatf("reset_edges: read response %0d", s_axi_rresp));
      end
    end
  end

  // Present a write of SEED1 and a read of SEQUENCE until they are taken
  task automatic edge_present_write();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_SEED1;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = rand32();
    s_axi_wstrb = 4'hF;
  endtask

  task automatic edge_present_read();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_SEQUENCE;
  endtask

  // At a falling edge of clk: drop the requests taken at the rising edge before it
  task automatic edge_drop_taken(input int writes, input int reads);
    if (edge_writes_taken > writes) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (edge_reads_taken > reads) s_axi_arvalid = 1'b0;
  endtask

  // Take every response of the requests taken, then end the case with the port idle
  task automatic edge_finish_axi(input string what);
    int waited = 0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while ((s_axi_awvalid || s_axi_arvalid || edge_responses < edge_writes_taken + edge_reads_taken) && waited < 2000) begin
      @(negedge clk);
      edge_drop_taken(0, 0);
      waited++;
    end
    if (waited >= 2000) begin
      edge_fail($sformatf("%s: %0d writes and %0d reads taken, %0d responses, requests still presented %0d %0d",
                          what, edge_writes_taken, edge_reads_taken, edge_responses, s_axi_awvalid, s_axi_arvalid));
    end
    repeat (4) @(negedge clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Core reset: rst_n falls after an axi_clk edge (phase 0) or after the clk edge between two axi_clk edges
  // (phase 1). The core reset asserts at the first axi_clk edge after the fall's first clk edge, edge 2 in phase 0
  // and edge 3 in phase 1, and the arrival, post and result ports are closed from the clk edge after it, edge 3 or
  // 4. A result waits with res_ready low until that edge, at which res_ready is high. Arrivals and posts are
  // offered from the fall on. In phase 1 a read and a write are first presented at edge 3, the axi_clk edge at
  // which the core reset asserts, and every AXI4-Lite request that checks the closed port is presented after the
  // last axi_clk edge ahead of the one that it checks, so that no earlier edge can take it. No AXI4-Lite request
  // may be taken at an edge at which the arrival and post ports are closed, since the core is then in reset.
  task automatic reset_edge_core(input int phase);
    string what;
    int edge_index;
    int first_closed;
    int axi_check;
    int writes_base;
    int reads_base;
    int walk_wait;
    bit walking;
    what = $sformatf("reset_edges: core reset, phase %0d", phase);
    $display("%s", what);
    edge_writes_taken = 0;
    edge_reads_taken = 0;
    edge_responses = 0;

    // A result waits
    res_ready_percent = 0;
    arrive_key(rand64());
    walk_wait = 0;
    while (res_valid !== 1'b1 && walk_wait < 100) begin
      @(negedge clk);
      walk_wait++;
    end
    if (res_valid !== 1'b1) edge_fail($sformatf("%s: no result waiting", what));
    monitor_on = 0;

    // The fall, with the arrival and post ports offered
    axi_edge();
    if (phase == 1) @(negedge clk);
    arr_valid = 1'b1;
    arr_data = new_arrival(rand64());
    post_valid = 1'b1;
    post_data = new_post(rand64());
    rst_n = 1'b0;

    // Edge 1 is an axi_clk edge in phase 1 and edge 2 in phase 0. The AXI4-Lite port takes nothing at the next
    // axi_clk edge after the core reset asserts, edge 4 in phase 0 and edge 5 in phase 1.
    first_closed = (phase == 0) ? 3 : 4;
    axi_check = first_closed + 1;
    writes_base = 0;
    reads_base = 0;
    walking = 1;
    edge_index = 0;
    walk_wait = 0;
    while (walking) begin
      @(negedge clk);
      edge_index++;
      edge_drop_taken(writes_base, reads_base);
      if (phase == 1 && edge_index == 2) begin
        edge_present_write();
        edge_present_read();
      end
      if (edge_index == axi_check - 2) begin
        writes_base = edge_writes_taken;
        reads_base = edge_reads_taken;
        edge_present_write();
        edge_present_read();
      end
      if (edge_index == first_closed - 1) res_ready = 1'b1;
      // A request taken at the next edge while the ingress ports are closed is taken in the core's reset
      if (axi_phase === 1'b1 && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
                                 (s_axi_arvalid && s_axi_arready)) && (arr_ready !== 1'b1 || post_ready !== 1'b1)) begin
        edge_fail($sformatf("%s: AXI4-Lite request taken at edge %0d with arr_ready %b post_ready %b", what,
                            edge_index + 1, arr_ready, post_ready));
      end
      // The walk has ended once both ingress ports are ready, at least 100 cycles after rst_n rises
      if (edge_index > 8 && arr_ready === 1'b1 && post_ready === 1'b1) begin
        walking = 0;
        if (edge_index < 8 + 100) edge_fail($sformatf("%s: ports ready at edge %0d", what, edge_index + 1));
      end else if (edge_index >= first_closed - 1) begin
        if (arr_ready !== 1'b0 || post_ready !== 1'b0 || res_valid !== 1'b0) begin
          edge_fail($sformatf("%s: at edge %0d arr_ready %b post_ready %b res_valid %b", what, edge_index + 1,
                              arr_ready, post_ready, res_valid));
        end
      end
      if (edge_index >= axi_check - 1 && edge_index < 8 + 50 && axi_phase === 1'b1) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          edge_fail($sformatf("%s: at edge %0d awready %b wready %b arready %b", what, edge_index + 1,
                              s_axi_awready, s_axi_wready, s_axi_arready));
        end
      end
      if (edge_index == 8) rst_n = 1'b1;
      if (edge_index > 8) begin
        walk_wait++;
        if (walk_wait > 2000) begin
          edge_fail($sformatf("%s: ports not ready after the walk", what));
          walking = 0;
        end
      end
    end
    arr_valid = 1'b0;
    post_valid = 1'b0;
    if (phase == 1) begin
      $display("  %s: of the requests first presented at edge 3, %0d writes and %0d reads taken by the walk's end",
               what, edge_writes_taken, edge_reads_taken);
    end
    edge_finish_axi(what);
  endtask

  // AXI reset: axi_rst_n falls after an axi_clk edge A0 (phase 0) or after the clk edge that follows it (phase 1).
  // A write response waits (phase 0) or a read response (phase 1), with its ready low until A3, and every request
  // is presented after A2, so that only A3 or later could take it.
  task automatic reset_edge_axi(input int phase);
    string what;
    int axi_index;
    int waited;
    what = $sformatf("reset_edges: AXI reset, phase %0d", phase);
    $display("%s", what);
    edge_writes_taken = 0;
    edge_reads_taken = 0;
    edge_responses = 0;

    // A response waits
    axi_edge();
    if (phase == 0) edge_present_write();
    else edge_present_read();
    waited = 0;
    while (!(s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) && waited < 100) begin
      @(negedge clk);
      edge_drop_taken(0, 0);
      waited++;
    end
    if (phase == 0 && s_axi_bvalid !== 1'b1) edge_fail($sformatf("%s: no write response waiting", what));
    if (phase == 1 && s_axi_rvalid !== 1'b1) edge_fail($sformatf("%s: no read response waiting", what));

    // The fall
    axi_edge();
    if (phase == 1) @(negedge clk);
    axi_rst_n = 1'b0;
    axi_index = 0;
    while (axi_index < 12) begin
      @(negedge clk);
      edge_drop_taken(0, 0);
      if (axi_phase === 1'b0) begin
        // After axi_clk edge A(axi_index + 1)
        axi_index++;
        if (axi_index == 2) begin
          edge_present_write();
          edge_present_read();
          s_axi_bready = 1'b1;
          s_axi_rready = 1'b1;
        end
      end else if (axi_index >= 2) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
            s_axi_rvalid !== 1'b0) begin
          edge_fail($sformatf("%s: at A%0d awready %b wready %b arready %b bvalid %b rvalid %b", what, axi_index + 1,
                              s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
      end
    end
    axi_rst_n = 1'b1;

    // The requests are taken after the reset and answered; the response that waited is lost
    edge_responses = 0;
    edge_writes_taken = 0;
    edge_reads_taken = 0;
    edge_finish_axi(what);
  endtask

  // +reset_edge=core0, core1, axi0 or axi1 runs one case alone
  task automatic test_reset_edges();
    string only = "";
    void'($value$plusargs("reset_edge=%s", only));
    edge_on = 1;
    for (int phase = 0; phase < 2; phase++) begin
      if (only == "" || only == $sformatf("core%0d", phase)) begin
        restart();
        power_on();
        reset_edge_core(phase);
      end
      if (only == "" || only == $sformatf("axi%0d", phase)) begin
        restart();
        power_on();
        reset_edge_axi(phase);
      end
    end
    edge_on = 0;
    restart();
    power_on();
    $display("reset_edges: %0d failures", edge_fails);
  endtask

  // Give each run a process of its own, which keeps every compiled process small
  event run_start;
  bit run_done = 0;
  string run_names[$] = '{"workload", "latency", "ordering", "wildcard", "replay", "hold", "window", "backpressure", "registers", "resets", "random",
                          "selftest", "selftest_faults", "selftest_refused", "selftest_events", "selftest_traffic",
                          "first_access", "version_window", "reset_edges"};

  always begin
    @(run_start);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "ordering") begin
      test_ordering();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "wildcard") begin
      test_wildcard();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "replay") begin
      test_replay();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "hold") begin
      test_hold();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "window") begin
      test_window();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "resets") begin
      test_resets();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "random") begin
      test_random();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "selftest") begin
      test_selftest();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "selftest_faults") begin
      test_selftest_faults();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "selftest_refused") begin
      test_selftest_refused();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "selftest_events") begin
      test_selftest_events();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "selftest_traffic") begin
      test_selftest_traffic();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "first_access") begin
      test_first_access();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "version_window") begin
      test_version_window();
      run_done = 1;
    end
  end

  always begin
    @(run_start);
    if (test_name == "reset_edges") begin
      test_reset_edges();
      run_done = 1;
    end
  end

  // Bring the bench back to its starting state ahead of the next test of a run
  task automatic restart();
    monitor_on = 0;
    core_quiet = 0;
    axi_quiet = 0;
    stall_cycles = 0;
    expected.delete();
    firmware_list.delete();
    firmware_taken = 0;
    target_pool.delete();
    capture_on = 0;
    capture_taken = 0;
    captured_is_post.delete();
    captured_data.delete();
    captured_edge.delete();
    captured_results.delete();
    captured_result_edge.delete();
    traffic_stop = 1;
    key_space = 0;
    key_pool.delete();
    wildcard_percent = 5;
    match_percent = 90;
    post_percent = 100;
    arrival_percent = 100;
    pending_limit = 48;
    res_ready_percent = 100;
    measure_on = 0;
    last_release_edge = -1000;
    axi_slow_response = 0;
    arr_valid = 1'b0;
    post_valid = 1'b0;
    res_ready = 1'b0;
    if (traffic_running != 0) fail($sformatf("%0d traffic processes still running at the end of %s", traffic_running, test_name));
  endtask

  // Select and finish the run
  // A run may name several tests, separated by commas, each from its own power-on reset.
  initial begin
    int seed;
    string test_list;
    string names[$];
    int first;
    seed = 1;
    test_list = test_name;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (names[n]) begin
      test_name = names[n];
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
      foreach (test_name[i]) random_state = random_state * 31 + test_name[i];
      if (random_state == 0) random_state = 1;
      $display("test %s seed %0d", test_name, seed);
      if (run_names.find(name) with (name == test_name).size() == 0) begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end

      if (n > 0) restart();
      power_on();
      run_done = 0;
      ->run_start;
      while (!run_done) @(negedge clk);

      wait_idle();
      if (expected.size() != 0) fail($sformatf("%0d results never issued in %s", expected.size(), test_name));
      $display("%s: %0d posts, %0d arrivals, %0d results by cycle %0d", test_name, posts_accepted, arrivals_accepted,
               results_taken, edge_count);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
