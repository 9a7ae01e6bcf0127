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
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  // Let scan drive the reset directly
  assign reset = scan_mode ? !reset_n : !second_stage;

endmodule
