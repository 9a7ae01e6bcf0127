// Reset synchronizer

module reset_sync (
  input  logic first_clk,
  input  logic second_clk,
  input  logic scan_mode,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the raw reset through two stages, the second on the clock whose edges the reset keeps step with
  // In scan mode the first stage loads its inactive value, so that scan capture, which drives the reset port as a
  // clocked input, times no hold into it. Its one-period bound in functional operation then needs no hold buffers.
  always_ff @(posedge first_clk) begin
    first_stage <= reset_n || scan_mode;
  end

  always_ff @(posedge second_clk) begin
    second_stage <= first_stage;
  end

  // Let scan drive the reset directly
  assign reset = scan_mode ? !reset_n : !second_stage;

endmodule
