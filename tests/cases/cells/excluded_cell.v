// Netlist with one excluded cell

module tme (a, b, c, d, e, y, z);
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;
  output z;

  wire n1;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AO32x1_ASAP7_75t_R u_and_or (.A1(n1), .A2(c), .A3(d), .B1(e), .B2(a), .Y(y));
  INVx1_ASAP7_75t_L u_inverter (.A(n1), .Y(z));
endmodule
