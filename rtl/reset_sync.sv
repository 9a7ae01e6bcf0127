// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the raw reset through two stages
  // In scan mode the first stage loads its inactive value, so that scan capture, which drives the reset port as a
  // clocked input, times no hold into it. Its one-period bound in functional operation then needs no hold buffers.
  always_ff @(posedge clk) begin
    first_stage <= reset_n || scan_mode;
    second_stage <= first_stage;
  end

  // Let scan drive the reset directly
  assign reset = scan_mode ? !reset_n : !second_stage;

endmodule
