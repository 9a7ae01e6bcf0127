// Redundant faults in a reconvergent AND-OR
//
// y = a&b | a&!b reduces to y = a. Faults that only change the b terms cannot be
// seen, and every other fault of the logic is shown by one row of the truth
// table of a and b:
//   site          stuck 0                   stuck 1
//   a             DT (a=1)                  DT (a=0)
//   b             UT redundant              UT redundant
//   u_inv/A       UT redundant (b_n = 1)    DT (a=1 b=0)
//   u_inv/Y       DT (a=1 b=0)              UT redundant (b_n = 1)
//   u_and0/A      DT (a=1 b=1)              DT (a=0 b=1)
//   u_and0/B      DT (a=1 b=1)              UT redundant (and0 = a)
//   u_and1/A      DT (a=1 b=0)              DT (a=0 b=0)
//   u_and1/B      DT (a=1 b=0)              UT redundant (and1 = a)
//   u_and0/Y, u_and1/Y, u_or/A, u_or/B, u_or/Y, y    DT for both values
// Logic: 28 faults, 22 DT capture, 6 UT redundant.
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
// Total 86: DT 78 (34 chain, 44 capture), UT 6 (redundant), AU 2 (test_mode), ND 0.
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
 OR2x2_ASAP7_75t_R u_or (.A(and0),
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
