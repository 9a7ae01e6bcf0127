// Netlist with an SLVT scan flop

module tme (clk, d, scan_in, scan_en, q);
  input clk;
  input d;
  input scan_in;
  input scan_en;
  output q;

  wire d_buffered;

  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(d_buffered));
  SDFHx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(d_buffered), .SE(scan_en), .SI(scan_in), .QN(q));
endmodule
