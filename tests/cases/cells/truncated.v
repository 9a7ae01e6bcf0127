// Netlist cut off inside an instance

module tme (clk, d, scan_in, scan_en, q);
  input clk;
  input d;
  input scan_in;
  input scan_en;
  output q;

  wire d_buffered;

  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(d_buffered));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(c
