// Clocks and resets

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_phase,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic engine_busy,
  input  logic axi_pending,
  output logic axi_clk,
  output logic core_rst,
  output logic axi_rst,
  output logic core_port_rst,
  output logic axi_core_rst,
  output logic axi_port_rst,
  output logic clocks_on,
  output logic clk_queue,
  output logic clk_lane0,
  output logic clk_lane1,
  output logic clk_wildcard,
  output logic clk_result,
  output logic clk_control
);

  // AXI clock
  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Core reset
  // The second stage samples on axi_clk, so that the core enters reset in step with the AXI4-Lite port's closer:
  // the core reset asserts at the first axi_clk edge after the first stage has taken the fall, the core's
  // registers are cleared at the clk edge after it, and the AXI4-Lite port, closed from that same axi_clk edge,
  // takes no request at any edge at which the core is in reset. It also ends at an axi_clk edge.
  reset_sync u_core_reset_sync (
    .first_clk  (clk),
    .second_clk (axi_clk),
    .scan_mode (scan_mode),
    .reset_n   (rst_n),
    .reset     (core_rst)
  );

  // The AXI reset is synchronized on axi_clk, so its fanout stays inside the
  // AXI domain with a full AXI period and a low pulse of four AXI cycles is seen.
  reset_sync u_axi_reset_sync (
    .first_clk  (axi_clk),
    .second_clk (axi_clk),
    .scan_mode (scan_mode),
    .reset_n   (axi_rst_n),
    .reset     (axi_rst)
  );

  // Port closers
  // Each handshake output is a register that its synchronized reset clears at that reset's first edge. Each closer
  // asserts at the same edge as the reset that it follows, and holds the outputs low from it. Each has two stages of
  // its own, since a synchronizer's first stage feeds one flip-flop alone. The core reset's two closers take their
  // second stage on axi_clk, as the core reset does: the AXI4-Lite port's closer so that it changes only at axi_clk
  // edges and meets that port's output budget, and the arrival, post and result ports' closer so that it asserts
  // and ends with the core reset.
  port_reset_sync u_core_port_reset_sync (
    .first_clk  (clk),
    .second_clk (axi_clk),
    .scan_mode  (scan_mode),
    .reset_n    (rst_n),
    .reset      (core_port_rst)
  );

  port_reset_sync u_axi_core_reset_sync (
    .first_clk  (clk),
    .second_clk (axi_clk),
    .scan_mode  (scan_mode),
    .reset_n    (rst_n),
    .reset      (axi_core_rst)
  );

  port_reset_sync u_axi_port_reset_sync (
    .first_clk  (axi_clk),
    .second_clk (axi_clk),
    .scan_mode  (scan_mode),
    .reset_n    (axi_rst_n),
    .reset      (axi_port_rst)
  );

  // Idle detector
  // The enable resets to open, so every synchronous reset behind a root gate
  // and the meta walk that follows it see clock edges.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clocks_on <= 1'b1;
    end else begin
      clocks_on <= engine_busy || axi_pending;
    end
  end

  // Region root gates
  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (clocks_on),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (clocks_on),
    .test_enable (scan_en),
    .gated_clk   (clk_lane0)
  );

  clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (clocks_on),
    .test_enable (scan_en),
    .gated_clk   (clk_lane1)
  );

  clock_gate u_gate_wildcard (
    .clk         (clk),
    .enable      (clocks_on),
    .test_enable (scan_en),
    .gated_clk   (clk_wildcard)
  );

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (clocks_on),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (clocks_on),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

endmodule
