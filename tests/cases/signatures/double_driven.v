// Two gate outputs on one net
module tiny (a, b, clk, scan_en, y);
 input a;
 input b;
 input clk;
 input scan_en;
 output y;

 wire d;
 wire qn;

 INVx1_ASAP7_75t_R _501_ (.A(a),
    .Y(d));
 INVx1_ASAP7_75t_R _502_ (.A(b),
    .Y(d));
 DFFHQNx1_ASAP7_75t_R \u_core.q$_DFF_P_  (.CLK(clk),
    .QN(qn),
    .D(d));
 INVx1_ASAP7_75t_R _503_ (.A(qn),
    .Y(y));
endmodule
