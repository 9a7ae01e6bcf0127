module tme (a,
    b,
    clk,
    en,
    scan_en,
    scan_mode,
    y,
    scan_in,
    scan_out);
 input a;
 input b;
 input clk;
 input en;
 input scan_en;
 input scan_mode;
 output y;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire gclk;
 wire q0;
 wire q0_n;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire scan_in_1_buffered;
 wire scan_out_buffered_0;
 wire scan_out_buffered_1;
 wire scan_out_gated_0;
 wire scan_out_gated_1;
 wire tie0;

 SDFHx1_ASAP7_75t_R r0 (.CLK(clk),
    .QN(q0),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R scan_inverter (.A(q0),
    .Y(q0_n));
 SDFHx1_ASAP7_75t_R r1 (.CLK(clk),
    .QN(q1),
    .D(d1),
    .SE(scan_en),
    .SI(q0_n));
 SDFHx1_ASAP7_75t_R \u_gated.r2_reg  (.CLK(gclk),
    .QN(q2),
    .D(d2),
    .SE(scan_en),
    .SI(q1));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q2),
    .B(scan_mode),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out_buffered_0));
 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_1_buffered));
 SDFHx1_ASAP7_75t_R \u_gated.r3_reg  (.CLK(gclk),
    .QN(q3),
    .D(d3),
    .SE(scan_en),
    .SI(scan_in_1_buffered));
 SDFHx1_ASAP7_75t_R \u_gated.r4_reg  (.CLK(gclk),
    .QN(q4),
    .D(d4),
    .SE(scan_en),
    .SI(q3));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(q4),
    .B(scan_mode),
    .Y(scan_out_gated_1));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(scan_out_gated_1),
    .Y(scan_out_buffered_1));
 ICGx1_ASAP7_75t_R \clockgate$_0  (.ENA(en),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
 NAND2xp33_ASAP7_75t_R u_d0 (.A(a),
    .B(q1),
    .Y(d0));
 XOR2xp5_ASAP7_75t_R u_d1 (.A(q0),
    .B(b),
    .Y(d1));
 TIELOx1_ASAP7_75t_R u_tie (.L(tie0));
 NOR2xp33_ASAP7_75t_R u_d2 (.A(q3),
    .B(tie0),
    .Y(d2));
 INVx1_ASAP7_75t_R u_d3 (.A(a),
    .Y(d3));
 NAND2xp33_ASAP7_75t_R u_d4 (.A(q2),
    .B(b),
    .Y(d4));
 OR2x2_ASAP7_75t_R u_y (.A(q0),
    .B(q4),
    .Y(y));
 assign scan_out[0] = scan_out_buffered_0;
 assign scan_out[1] = scan_out_buffered_1;
endmodule
