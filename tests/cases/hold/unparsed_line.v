// Netlist with a behavioural statement that a routed netlist never holds
module tme (clk, d, scan_en, q);
  input clk;
  input d;
  input scan_en;
  output q;

  wire d_held;

  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(d_held));
  always @(posedge clk) q <= d_held;
endmodule
