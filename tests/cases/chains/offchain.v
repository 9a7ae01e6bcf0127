module tme (clk,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire net1;
 wire net2;
 wire net3;
 wire mode_buffered;
 wire scan_out_gated_0;
 wire scan_out_buffered_0;
 wire scan_out_buffered_1;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 HB1xp67_ASAP7_75t_R hold2 (.A(scan_in[1]),
    .Y(net2));
 BUFx3_ASAP7_75t_R input3 (.A(scan_en),
    .Y(net3));
 BUFx2_ASAP7_75t_L mode_buffer (.A(scan_mode),
    .Y(mode_buffered));
 SDFHx1_ASAP7_75t_R \u_core.count[0]$_DFF_P_  (.CLK(clk),
    .QN(_000_),
    .D(data_in[0]),
    .SE(net3),
    .SI(net1));
 SDFHx2_ASAP7_75t_R \u_core.count[1]$_DFF_P_  (.CLK(clk),
    .QN(_001_),
    .D(_000_),
    .SE(net3),
    .SI(_000_));
 INVx1_ASAP7_75t_R _010_ (.A(_001_),
    .Y(_002_));
 SDFHx1_ASAP7_75t_R \u_core.flag_q$_DFF_P_  (.CLK(clk),
    .QN(_003_),
    .D(_005_),
    .SE(net3),
    .SI(_002_));
 SDFHx1_ASAP7_75t_R \u_core.state[0]$_DFFE_PP_  (.CLK(clk),
    .QN(_004_),
    .D(data_in[1]),
    .SE(net3),
    .SI(net2));
 CKINVDCx5p33_ASAP7_75t_R _011_ (.A(_004_),
    .Y(_006_));
 SDFHx4_ASAP7_75t_R spare_c00_flop (.CLK(clk),
    .QN(scan_out_buffered_1),
    .D(_003_),
    .SE(net3),
    .SI(_006_));
 SDFHx1_ASAP7_75t_R \u_core.mode_q$_DFF_P_  (.CLK(clk),
    .D(_003_),
    .SE(net3),
    .SI(_005_));
 NAND2xp33_ASAP7_75t_R _012_ (.A(_001_),
    .B(_004_),
    .Y(_005_));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(_003_),
    .B(mode_buffered),
    .Y(scan_out_gated_0));
 BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out_buffered_0));
 BUFx2_ASAP7_75t_SL output4 (.A(_005_),
    .Y(data_out));
 TIELOx1_ASAP7_75t_R tie5 ();
 assign scan_out[0] = scan_out_buffered_0;
 assign scan_out[1] = scan_out_buffered_1;
endmodule
