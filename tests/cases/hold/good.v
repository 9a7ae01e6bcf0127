// Small netlist with eight hold buffers in seven chains of known class
module tme (clk, scan_en, test_en, d, q);
  input clk;
  input scan_en;
  input test_en;
  input [1:0] d;
  output q;

  wire f1_qn, f2_qn, n_nand, n_scan, n_data, n_data_2, n_out, n_se, n_ena, gclk, n_tie, n_tie_held, n_back;

  SDFHx1_ASAP7_75t_R \u_first.value$_DFF_P_  (.CLK(clk), .D(n_back), .SE(n_se), .SI(n_tie_held), .QN(f1_qn));
  SDFHx1_ASAP7_75t_R \u_second.value$_DFF_P_  (.CLK(gclk), .D(n_data_2), .SE(n_se), .SI(n_scan), .QN(f2_qn));
  ICGx2_ASAP7_75t_R u_gate (.CLK(clk), .ENA(n_ena), .SE(scan_en), .GCLK(gclk));
  TIELOx1_ASAP7_75t_R u_tie (.L(n_tie));
  NAND2xp5_ASAP7_75t_R u_nand (.A(d[0]), .B(f1_qn), .Y(n_nand));
  INVx1_ASAP7_75t_R u_inverter (.A(n_out), .Y(q));

  BUFx2_ASAP7_75t_R hold1 (.A(f1_qn), .Y(n_scan));
  BUFx2_ASAP7_75t_R hold2 (.A(n_nand), .Y(n_data));
  BUFx4_ASAP7_75t_R hold3 (.A(n_data), .Y(n_data_2));
  BUFx2_ASAP7_75t_R hold4 (.A(f2_qn), .Y(n_out));
  BUFx2_ASAP7_75t_R hold5 (.A(scan_en), .Y(n_se));
  BUFx2_ASAP7_75t_R hold6 (.A(test_en), .Y(n_ena));
  BUFx2_ASAP7_75t_R hold7 (.A(n_tie), .Y(n_tie_held));
  BUFx4_ASAP7_75t_R hold8 (.A(f2_qn), .Y(n_back));
endmodule
