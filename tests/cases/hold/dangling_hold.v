// Netlist with a hold buffer whose output drives nothing
module tme (clk, d, scan_en, q);
  input clk;
  input d;
  input scan_en;
  output q;

  wire d_held, d_lost;

  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(d_held));
  BUFx2_ASAP7_75t_R hold2 (.A(d), .Y(d_lost));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d_held), .SE(scan_en), .SI(d), .QN(q));
endmodule
