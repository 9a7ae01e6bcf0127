// Netlist whose hold instance is an AND gate
module tme (clk, d, e, scan_en, q);
  input clk;
  input d;
  input e;
  input scan_en;
  output q;

  wire d_held;

  AND2x2_ASAP7_75t_R hold1 (.A(d), .B(e), .Y(d_held));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d_held), .SE(scan_en), .SI(d), .QN(q));
endmodule
