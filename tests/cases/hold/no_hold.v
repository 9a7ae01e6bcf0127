// Netlist before hold repair, with no hold buffer
module tme (clk, d, scan_en, q);
  input clk;
  input d;
  input scan_en;
  output q;

  wire d_buffered;

  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(d_buffered));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d_buffered), .SE(scan_en), .SI(d), .QN(q));
endmodule
