// Reconvergent fanout that needs one exact pattern
//
// hit = sel & tag[23:0]. sel fans out to u_low_a and u_high_a, and the two
// branches meet again at u_hit.
//   sel/1 on the stem: only sel = 0 with all 24 tag bits at 1 shows it. That is
//   one pattern in 2^25, which random patterns will not hit, so the SAT top-off
//   has to find it.                                                  DT capture
//   u_low_a/A/1 and u_high_a/A/1 on one branch: with sel = 0 the other
//   branch still holds hit at 0.                                   2 UT redundant
//   Every other fault of the logic is detectable. A stuck-at-0 needs all 25
//   inputs at 1. A stuck-at-1 needs one tag bit under its site at 0, with sel
//   and every other tag bit at 1. Most of them are left to the top-off.
//                                                                136 DT capture
// Logic: ports sel, tag[23:0] and hit 52, u_low_a and u_high_a (AND5x1) 24,
// u_low_b, u_low_c, u_high_b and u_high_c (AND4x1) 40, u_low and u_high (AND3x1)
// 16, u_hit 6. That is 138 faults, 136 DT capture and 2 UT redundant.
//
// Scan chain, 58 faults (the same three stages in the redundant, tied and
// reconvergent cases). Each stage takes D = !SI through its own inverter, so it
// copies SI in capture and inverts it in shift.
//   ports clk, scan_en, scan_mode, scan_in[0], scan_out[0]        10
//   u_shift.stage[0..2], 5 pins each                              30
//   u_shift_inv0..2                                               12
//   scan_out_gate_0                                                6
// Chain test, 0011... loaded and unloaded from an unknown power-up state:
//   SI and QN of each stage, scan_in[0], scan_out[0], gate A and Y.
//   Every loaded bit crosses them, and any three bits of 0011...
//   hold both values.                                             20 DT chain
//   SE/0 of each stage makes it store SI instead of !SI.           3 DT chain
//   scan_mode/0 and gate B/0 hold scan_out[0] low.                 2 DT chain
//   scan_en/0 turns the stages into a non-inverting shift
//   register. With three stages the first unloaded bit is wrong.   1 DT chain
//   clk and the CLK of each stage: a stage without pulses holds its
//   power-up value, so scan_out[0] shows one value all through the
//   unload, while the good unload has both.                        8 DT chain
// Capture (scan_en = 0, scan_mode = 1):
//   D of each stage and the inverters                             18 DT capture
//   SE/1 of each stage and scan_en/1: the stage takes !SI.         4 DT capture
//   scan_mode/1 and gate B/1 need scan_mode = 0 in capture.        2 AU test_mode
// Chain subtotal: 34 DT chain, 22 DT capture, 2 AU test_mode.
// A fault that the chain test detects counts as DT chain even where a capture
// pattern would also detect it, because the chain test is pattern 0.
//
// Total 196: DT 192 (34 chain, 158 capture), UT 2 (redundant), AU 2 (test_mode),
// ND 0.
module tme (clk,
    scan_en,
    scan_mode,
    hit,
    sel,
    scan_in,
    scan_out,
    tag);
 input clk;
 input scan_en;
 input scan_mode;
 output hit;
 input sel;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input [23:0] tag;

 wire high;
 wire high_a;
 wire high_b;
 wire high_c;
 wire low;
 wire low_a;
 wire low_b;
 wire low_c;
 wire scan_out_gated_0;
 wire stage_d0;
 wire stage_d1;
 wire stage_d2;
 wire stage_q0;
 wire stage_q1;
 wire stage_q2;

 AND5x1_ASAP7_75t_R u_low_a (.A(sel),
    .B(tag[0]),
    .C(tag[1]),
    .D(tag[2]),
    .E(tag[3]),
    .Y(low_a));
 AND4x1_ASAP7_75t_R u_low_b (.A(tag[4]),
    .B(tag[5]),
    .C(tag[6]),
    .D(tag[7]),
    .Y(low_b));
 AND4x1_ASAP7_75t_R u_low_c (.A(tag[8]),
    .B(tag[9]),
    .C(tag[10]),
    .D(tag[11]),
    .Y(low_c));
 AND3x1_ASAP7_75t_R u_low (.A(low_a),
    .B(low_b),
    .C(low_c),
    .Y(low));
 AND5x1_ASAP7_75t_R u_high_a (.A(sel),
    .B(tag[12]),
    .C(tag[13]),
    .D(tag[14]),
    .E(tag[15]),
    .Y(high_a));
 AND4x1_ASAP7_75t_R u_high_b (.A(tag[16]),
    .B(tag[17]),
    .C(tag[18]),
    .D(tag[19]),
    .Y(high_b));
 AND4x1_ASAP7_75t_R u_high_c (.A(tag[20]),
    .B(tag[21]),
    .C(tag[22]),
    .D(tag[23]),
    .Y(high_c));
 AND3x1_ASAP7_75t_R u_high (.A(high_a),
    .B(high_b),
    .C(high_c),
    .Y(high));
 AND2x2_ASAP7_75t_R u_hit (.A(low),
    .B(high),
    .Y(hit));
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
