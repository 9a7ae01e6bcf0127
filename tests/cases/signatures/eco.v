// Routed form after a metal-only change: the spare flop holds a new register
module tiny (a,
    b,
    c,
    clk,
    scan_en,
    scan_in,
    sel,
    scan_out,
    y);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 input scan_in;
 input sel;
 output scan_out;
 output y;

 wire net1;
 wire gclk;
 wire a_qn;
 wire b_qn;
 wire flag_d;
 wire flag_qn;
 wire count0_q;
 wire count0_d;
 wire count0_qn;
 wire count1_d;
 wire count1_qn;
 wire spare_c00_tie0_out;
 wire spare_c00_tie1_out;
 wire spare_c00_scan;
 wire eco_seen_next;

 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clk),
    .ENA(sel),
    .SE(net1),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk),
    .QN(a_qn),
    .D(a),
    .SE(net1),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (.CLK(clk),
    .QN(b_qn),
    .D(b),
    .SE(net1),
    .SI(a_qn));
 OR2x2_ASAP7_75t_R _101_ (.A(a_qn),
    .B(b_qn),
    .Y(flag_d));
 SDFHx1_ASAP7_75t_R \u_core.flag_q$_DFF_P_  (.CLK(clk),
    .QN(flag_qn),
    .D(flag_d),
    .SE(net1),
    .SI(b_qn));
 INVx1_ASAP7_75t_R _102_ (.A(count0_qn),
    .Y(count0_q));
 XOR2xp5_ASAP7_75t_R _103_ (.A(count0_q),
    .B(c),
    .Y(count0_d));
 SDFHx1_ASAP7_75t_R \u_core.count[0]$_DFF_P_  (.CLK(clk),
    .QN(count0_qn),
    .D(count0_d),
    .SE(net1),
    .SI(flag_qn));
 XNOR2xp5_ASAP7_75t_R _104_ (.A(count1_qn),
    .B(count0_q),
    .Y(count1_d));
 SDFHx1_ASAP7_75t_R \u_core.count[1]$_DFFE_PP_  (.CLK(gclk),
    .QN(count1_qn),
    .D(count1_d),
    .SE(net1),
    .SI(count0_qn));
 INVx1_ASAP7_75t_R output1 (.A(flag_qn),
    .Y(y));
 TIELOx1_ASAP7_75t_R spare_c00_tie0 (.L(spare_c00_tie0_out));
 TIEHIx1_ASAP7_75t_R spare_c00_tie1 (.H(spare_c00_tie1_out));
 NOR2xp33_ASAP7_75t_R spare_c00_nor0 (.A(a_qn),
    .B(c),
    .Y(eco_seen_next));
 SDFHx1_ASAP7_75t_R spare_c00_flop (.CLK(clk),
    .QN(spare_c00_scan),
    .D(eco_seen_next),
    .SE(net1),
    .SI(count1_qn));
 BUFx2_ASAP7_75t_R output2 (.A(spare_c00_scan),
    .Y(scan_out));
endmodule
