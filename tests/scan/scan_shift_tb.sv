// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAIN_COUNT = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real SAMPLE_DELAY = 2.0;
  localparam int PATTERN_MARGIN = 64;
  localparam int REPORT_LIMIT = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         axi_phase = 1'b0;
  logic [127:0] arr_data = '0;
  logic [127:0] post_data = '0;
  logic [11:0]  s_axi_awaddr = '0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic [11:0]  s_axi_araddr = '0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int chain_length [CHAIN_COUNT];
  bit chain_invert [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int one_seen [CHAIN_COUNT];
  int max_length = 0;
  int pattern_length;
  int failed_chains = 0;

  tme u_tme (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .arr_valid     (1'b0),
    .arr_data      (arr_data),
    .arr_ready     (),
    .post_valid    (1'b0),
    .post_data     (post_data),
    .post_ready    (),
    .res_valid     (),
    .res_data      (),
    .res_ready     (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Alternating bits, then a single one placed differently in each chain
  function automatic int one_position(int chain);
    return pattern_length / 2 + 7 + 13 * chain;
  endfunction

  function automatic bit pattern_bit(int chain, int position);
    if (position < pattern_length / 2) begin
      return (position + chain) % 2;
    end
    return position == one_position(chain);
  endfunction

  // Compare one sample of scan_out with the bit that left each chain
  task automatic check_sample(int edges);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int position = edges - chain_length[chain];
      logic expected;
      if (position < 0 || position >= pattern_length) begin
        continue;
      end
      expected = pattern_bit(chain, position) ^ chain_invert[chain];
      checked[chain]++;
      if (position >= pattern_length / 2 && scan_out[chain] === ~chain_invert[chain] && one_seen[chain] < 0) begin
        one_seen[chain] = edges - one_position(chain);
      end
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
      end else if (scan_out[chain] !== expected) begin
        errors[chain]++;
      end else begin
        continue;
      end
      if (unknowns[chain] + errors[chain] <= REPORT_LIMIT) begin
        $display("scan_shift_tb: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                 chain, position, edges, scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    int total_edges;

    $display("scan_shift_tb: start");

    // Read the chain lengths and polarities traced from the netlist
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert) || chain_length[chain] <= 0) begin
        $display("scan_shift_tb: FAIL no length or polarity for chain %0d", chain);
        $fatal(1, "missing chain plusargs");
      end
      chain_invert[chain] = invert != 0;
      one_seen[chain] = -1;
      if (chain_length[chain] > max_length) max_length = chain_length[chain];
    end
    pattern_length = max_length + PATTERN_MARGIN;
    total_edges = pattern_length + max_length;
    $display("scan_shift_tb: shifting %0d bits into 8 chains of up to %0d flops, %0d edges at %0.1f ns",
             pattern_length, max_length, total_edges, SHIFT_PERIOD);

    // Shift: drive at the falling edge, sample after the rising edge
    for (int edges = 1; edges <= total_edges; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = edges <= pattern_length ? pattern_bit(chain, edges - 1) : 1'b0;
      end
      @(posedge clk);
      #(SAMPLE_DELAY);
      check_sample(edges);
      if (edges % 500 == 0) begin
        $display("scan_shift_tb: %0d of %0d edges", edges, total_edges);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string verdict;
      verdict = "PASS";
      if (errors[chain] != 0 || unknowns[chain] != 0 || checked[chain] != pattern_length) begin
        verdict = "FAIL";
        failed_chains++;
      end
      $display("scan_shift_tb: chain %0d %s length %0d, %s, %0d bits checked, %0d wrong, %0d unknown, walking one after %0d edges",
               chain, verdict, chain_length[chain], chain_invert[chain] ? "inverting" : "non-inverting",
               checked[chain], errors[chain], unknowns[chain], one_seen[chain]);
    end
    if (failed_chains != 0) begin
      $display("scan_shift_tb: FAIL %0d of %0d chains", failed_chains, CHAIN_COUNT);
      $error("scan shift failed");
    end else begin
      $display("scan_shift_tb: PASS %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(SHIFT_PERIOD * 20000);
    $display("scan_shift_tb: FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
