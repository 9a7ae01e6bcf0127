/* Synthesized form of the same logic: plain flops, buses, assigns and constants */
module tiny(clk, scan_en, scan_in, scan_out, a, b, c, sel, y);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  input c;
  input sel;
  output y;
  wire [1:0] count_qn;
  wire [3:0] n;
  wire gclk;
  wire \u_core.and_ab ;
  wire \u_core.a_q ;
  wire a_qn;
  wire b_qn;
  wire flag_qn;
  wire flag_q;
  DFFHQNx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (
    .QN(a_qn),
    .CLK(clk),
    .D(a)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (
    .QN(b_qn),
    .CLK(clk),
    .D(b)
  );
  INVx1_ASAP7_75t_R _201_ (
    .A(a_qn),
    .Y(\u_core.a_q )
  );
  INVx1_ASAP7_75t_R _202_ (
    .A(b_qn),
    .Y(n[0])
  );
  AND2x2_ASAP7_75t_R _203_ (
    .A(\u_core.a_q ),
    .B(n[0]),
    .Y(\u_core.and_ab )
  );
  INVx1_ASAP7_75t_R _204_ (
    .A(\u_core.and_ab ),
    .Y(n[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_core.flag_q$_DFF_P_  (
    .QN(flag_qn),
    .CLK(clk),
    .D(n[1])
  );
  XNOR2xp5_ASAP7_75t_R _205_ (
    .A(count_qn[0]),
    .B(c),
    .Y(n[2])
  );
  DFFHQNx1_ASAP7_75t_R \u_core.count[0]$_DFF_P_  (
    .QN(count_qn[0]),
    .CLK(clk),
    .D(n[2])
  );
  ICGx1_ASAP7_75t_R \u_core.u_gate  (
    .CLK(clk),
    .ENA(sel),
    .SE(1'b0),
    .GCLK(gclk)
  );
  XOR2xp5_ASAP7_75t_R _206_ (
    .A(count_qn[1]),
    .B(count_qn[0]),
    .Y(n[3])
  );
  DFFHQNx1_ASAP7_75t_R \u_core.count[1]$_DFFE_PP_  (
    .QN(count_qn[1]),
    .CLK(gclk),
    .D(n[3])
  );
  INVx1_ASAP7_75t_R _207_ (
    .A(flag_qn),
    .Y(flag_q)
  );
  assign y = flag_q;
  assign scan_out = 1'b0;
endmodule
