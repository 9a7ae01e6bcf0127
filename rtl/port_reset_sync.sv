// Reset synchronizer that closes a port's handshake outputs

module port_reset_sync (
  input  logic first_clk,
  input  logic second_clk,
  input  logic scan_mode,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the raw reset through two stages, the second on the port's clock
  // In scan mode the first stage loads its inactive value, as in the core's and the AXI side's synchronizers.
  always_ff @(posedge first_clk) begin
    first_stage <= reset_n || scan_mode;
  end

  always_ff @(posedge second_clk) begin
    second_stage <= first_stage;
  end

  assign reset = !second_stage;

endmodule
