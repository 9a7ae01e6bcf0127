module small(clk, a, y, z, scan_in,
    scan_out);
  input clk;
  input a;
  output y, z;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (
    .Y(n1),
    .A(a)
  );
  DFFHQNx1_ASAP7_75t_R u_flop (
    .QN(y),
    .D(n1),
    .CLK(clk)
  );
  BUFx2_ASAP7_75t_R u_z (
    .Y(z),
    .A(n1)
  );
  TIELOx1_ASAP7_75t_R u_tie0 (
    .L(scan_out[0])
  );
  TIELOx1_ASAP7_75t_R u_tie1 (
    .L(scan_out[1])
  );
endmodule
