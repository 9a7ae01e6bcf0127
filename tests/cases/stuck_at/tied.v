// Tied input that blocks a path
//
// u_and takes c_n and the TIELOx1 output, so masked is always 0 and z = d.
//   u_tie/L/0 and u_and/B/0: the tie holds the pin at 0.             2 UT tied
//   u_and/Y/0 and u_or/A/0: masked is held at 0 through u_and.       2 UT tied
//   c, u_inv/A, u_inv/Y and u_and/A, both values: the only path
//   runs through u_and, whose other input is tied low.             8 UT blocked
//   u_tie/L/1, u_and/B/1, u_and/Y/1 and u_or/A/1: with d = 0, z
//   follows c_n or goes high.                                      4 DT capture
//   d, u_or/B, u_or/Y and z, both values                           8 DT capture
// Logic: 24 faults, 12 DT capture, 4 UT tied, 8 UT blocked.
// u_and/Y/0 and u_or/A/0 are counted as tied because the tie holds their net
// through u_and. If only the tie net itself counted, they would be UT redundant.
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
// Total 82: DT 68 (34 chain, 34 capture), UT 12 (4 tied, 8 blocked),
// AU 2 (test_mode), ND 0.
module tme (c,
    clk,
    d,
    scan_en,
    scan_mode,
    z,
    scan_in,
    scan_out);
 input c;
 input clk;
 input d;
 input scan_en;
 input scan_mode;
 output z;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire c_n;
 wire masked;
 wire scan_out_gated_0;
 wire stage_d0;
 wire stage_d1;
 wire stage_d2;
 wire stage_q0;
 wire stage_q1;
 wire stage_q2;
 wire tie_lo;

 INVx1_ASAP7_75t_R u_inv (.A(c),
    .Y(c_n));
 TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));
 AND2x2_ASAP7_75t_R u_and (.A(c_n),
    .B(tie_lo),
    .Y(masked));
 OR2x2_ASAP7_75t_R u_or (.A(masked),
    .B(d),
    .Y(z));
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
