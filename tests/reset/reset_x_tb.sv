// Four-state reset check
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLOCK_PERIOD = 1.25;
  localparam real SAMPLE_DELAY = 0.3;
  localparam int RESET_CYCLES = 12;
  localparam int SYNC_CYCLES = 6;
  localparam int WALK_CYCLES = 200;
  localparam int CHECK_CYCLES = 100;
  localparam int IDLE_CYCLES = 40;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         axi_phase = 1'b0;
  logic         arr_valid = 1'b0;
  logic [127:0] arr_data = '0;
  logic         arr_ready;
  logic         post_valid = 1'b0;
  logic [127:0] post_data = '0;
  logic         post_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  // Hold every ready input low, so a valid register without a reset keeps its X
  // instead of being cleared by a handshake.
  logic         res_ready = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         checking = 1'b0;
  int           cycle = 0;
  int           unknown_samples = 0;
  int           checked_samples = 0;
  string        case_name = "";

  tme u_tme (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .arr_valid     (arr_valid),
    .arr_data      (arr_data),
    .arr_ready     (arr_ready),
    .post_valid    (post_valid),
    .post_data     (post_data),
    .post_ready    (post_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core clock and AXI phase
  always #(CLOCK_PERIOD / 2) clk = ~clk;

  always @(negedge clk) axi_phase <= ~axi_phase;

  always @(posedge clk) cycle <= cycle + 1;

  // Check the control outputs once the edge has settled
  always @(posedge clk) begin
    if (checking) begin
      #(SAMPLE_DELAY);
      checked_samples++;
      check_output("arr_ready", $isunknown(arr_ready), $sformatf("%b", arr_ready));
      check_output("post_ready", $isunknown(post_ready), $sformatf("%b", post_ready));
      check_output("res_valid", $isunknown(res_valid), $sformatf("%b", res_valid));
      check_output("s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready));
      check_output("s_axi_wready", $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready));
      check_output("s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready));
      check_output("s_axi_bvalid", $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid));
      check_output("s_axi_rvalid", $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid));
      check_output("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  task automatic check_output(string name, bit unknown, string value);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("reset_x_tb: %s: %s unknown (%s) at cycle %0d", case_name, name, value, cycle);
      end
    end
  endtask

  // Assert both resets with the clock running, then wait out the synchronizers and the walk
  task automatic reset_and_check(string name);
    int ready_cycle;

    case_name = name;
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset_x_tb: %s: resets released at cycle %0d", name, cycle);

    ready_cycle = -1;
    for (int wait_cycle = 0; wait_cycle < SYNC_CYCLES + WALK_CYCLES; wait_cycle++) begin
      @(negedge clk);
      if (ready_cycle < 0 && arr_ready === 1'b1 && post_ready === 1'b1) begin
        ready_cycle = wait_cycle + 1;
      end
    end
    if (ready_cycle < 0) begin
      $display("reset_x_tb: %s: ingress not ready within %0d cycles of the release", name, SYNC_CYCLES + WALK_CYCLES);
    end else begin
      $display("reset_x_tb: %s: ingress ready %0d cycles after the release", name, ready_cycle);
    end

    $display("reset_x_tb: %s: checking control outputs for %0d cycles from cycle %0d", name, CHECK_CYCLES, cycle);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
  endtask

  // Power-on reset, then a second reset from idle
  initial begin
    $display("reset_x_tb: start");
    reset_and_check("power-on reset");

    $display("reset_x_tb: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);
    checking = 1'b0;
    reset_and_check("reset from idle");
    checking = 1'b0;
    @(negedge clk);

    if (checked_samples == 0) begin
      $display("reset_x_tb: FAIL no sample was checked");
      $error("no sample checked");
    end else if (unknown_samples != 0) begin
      $display("reset_x_tb: FAIL %0d unknown control outputs in %0d samples", unknown_samples, checked_samples);
      $error("unknown control outputs after reset");
    end else begin
      $display("reset_x_tb: PASS %0d samples of 9 control outputs, none unknown", checked_samples);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CLOCK_PERIOD * 2000);
    $display("reset_x_tb: FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
