// Unknown cell (OR2x7 does not exist in the kit)
module tme (a,
    b,
    clk,
    scan_en,
    scan_mode,
    y,
    scan_in,
    scan_out);
 input a;
 input b;
 input clk;
 input scan_en;
 input scan_mode;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire and0;
 wire and1;
 wire b_n;
 wire scan_out_gated_0;
 wire stage_d0;
 wire stage_d1;
 wire stage_d2;
 wire stage_q0;
 wire stage_q1;
 wire stage_q2;

 INVx1_ASAP7_75t_R u_inv (.A(b),
    .Y(b_n));
 AND2x2_ASAP7_75t_R u_and0 (.A(a),
    .B(b),
    .Y(and0));
 AND2x2_ASAP7_75t_R u_and1 (.A(a),
    .B(b_n),
    .Y(and1));
 OR2x7_ASAP7_75t_R u_or (.A(and0),
    .B(and1),
    .Y(y));
 SDFHx1_ASAP7_75t_R \u_shift.stage[0]$_DFF_P_  (.CLK(clk),
    .D(stage_d0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(stage_q0));
 INVx1_ASAP7_75t_R u_shift_inv0 (.A(scan_in[0]),
    .Y(stage_d0));
 SDFHx1_ASAP7_75t_R \u_shift.stage[1]$_DFF_P_  (.CLK(clk),
    .D(stage_d1),
    .SE(scan_en),
    .SI(stage_q0),
    .QN(stage_q1));
 INVx1_ASAP7_75t_R u_shift_inv1 (.A(stage_q0),
    .Y(stage_d1));
 SDFHx1_ASAP7_75t_R \u_shift.stage[2]$_DFF_P_  (.CLK(clk),
    .D(stage_d2),
    .SE(scan_en),
    .SI(stage_q1),
    .QN(stage_q2));
 INVx1_ASAP7_75t_R u_shift_inv2 (.A(stage_q1),
    .Y(stage_d2));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(stage_q2),
    .B(scan_mode),
    .Y(scan_out_gated_0));
 assign scan_out[0] = scan_out_gated_0;
endmodule
