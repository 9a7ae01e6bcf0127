// Scan enables whose low value leaves the shift as it is
//
// Chain order: u_ctrl.head, same, gated, masked. head takes D = !scan_in[0]
// and gated D = !same_q. same takes D = head_q, the net of its own SI, and its
// SE comes through u_se_buf. gated sits behind u_mode_gate, whose ENA is
// scan_mode and whose SE is u_se_buf's output. masked takes D = gated_q & rst_n,
// where SI is gated_q. u_se_buf drives only the SE pins of same and u_mode_gate.
// While shifting, scan_mode and rst_n are 1.
//
// Faults: ports clk, rst_n, scan_en, scan_mode, scan_in[0], scan_out[0] 12,
// four flops 40, two inverters 8, u_se_buf 4, ICGx1 (CLK ENA SE GCLK) 8,
// u_mask 6, scan_out_gate_0 6. Total 84.
//
// Scan enables stuck low that the chain test does not see, none of which may be
// credited by implication:
//   scan_en/0: head and gated take D and each inverts the stream, so
//   the two inversions cancel; same and masked take their SI value
//   through D and u_mode_gate stays open on ENA. The unload is right.    1 AU shift
//   same/SE, both values: D and SI are one net.                         2 UT redundant
//   u_se_buf A/0 and Y/0: reach only same and u_mode_gate.               2 AU shift
//   u_mode_gate/SE/0: the gate stays open on ENA = scan_mode.            1 AU shift
//   masked/SE/0: D = gated_q & rst_n is its SI value while shifting.     1 AU shift
// Each of these is seen only with scan_en = 1 in a capture cycle, with
// scan_mode or rst_n at 0 for the last three.
//
// The other faults:
//   u_se_buf A/1 and Y/1, u_mode_gate SE/1 and ENA/1: they hold the
//   gate open, which ENA = scan_mode does in test mode already.          4 AU test_mode
//   u_mode_gate/ENA/0 shuts the gate in capture, so gated keeps its
//   load.                                                                1 DT capture
//   u_mode_gate CLK and GCLK and gated/CLK, both values: gated gets no
//   pulse.                                                               6 DT chain
//   masked/SE/1: with rst_n = 0 and gated_q = 1, SI differs from D.      1 DT capture
//   masked/D, u_mask and rst_n, whose only load is u_mask/B, both
//   values                                                              10 DT capture
//   same/D, both values: a capture with head = 0 or 1.                   2 DT capture
//   head, gated and their inverters: D, SE/1 and the inverter of each   14 DT capture
//   CLK of head, same and masked, SE/0 of head and gated, SI and QN
//   of the four flops                                                   24 DT chain
//   scan_en/1                                                            1 DT capture
//   clk, scan_in[0], scan_out[0], scan_mode/0, gate A, Y and B/0        12 DT chain
//   scan_mode/1 and gate B/1 need scan_mode = 0 in capture.              2 AU test_mode
//
// Total 84: DT 71 (42 chain, 29 capture, none by implication), UT 2
// (redundant), AU 11 (5 shift, 6 test_mode), ND 0.
module tme (clk,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire gated_d;
 wire gated_q;
 wire head_d;
 wire head_q;
 wire masked_d;
 wire masked_q;
 wire mode_clk;
 wire same_q;
 wire scan_out_gated_0;
 wire se_buffered;

 SDFHx1_ASAP7_75t_R \u_ctrl.head$_DFF_P_  (.CLK(clk),
    .D(head_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(head_q));
 INVx1_ASAP7_75t_R u_head_inv (.A(scan_in[0]),
    .Y(head_d));
 BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en),
    .Y(se_buffered));
 SDFHx1_ASAP7_75t_R \u_ctrl.same$_DFF_P_  (.CLK(clk),
    .D(head_q),
    .SE(se_buffered),
    .SI(head_q),
    .QN(same_q));
 ICGx1_ASAP7_75t_R u_mode_gate (.CLK(clk),
    .ENA(scan_mode),
    .SE(se_buffered),
    .GCLK(mode_clk));
 SDFHx1_ASAP7_75t_R \u_ctrl.gated$_DFF_P_  (.CLK(mode_clk),
    .D(gated_d),
    .SE(scan_en),
    .SI(same_q),
    .QN(gated_q));
 INVx1_ASAP7_75t_R u_gated_inv (.A(same_q),
    .Y(gated_d));
 AND2x2_ASAP7_75t_R u_mask (.A(gated_q),
    .B(rst_n),
    .Y(masked_d));
 SDFHx1_ASAP7_75t_R \u_ctrl.masked$_DFF_P_  (.CLK(clk),
    .D(masked_d),
    .SE(scan_en),
    .SI(gated_q),
    .QN(masked_q));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(masked_q),
    .B(scan_mode),
    .Y(scan_out_gated_0));
 assign scan_out[0] = scan_out_gated_0;
endmodule
