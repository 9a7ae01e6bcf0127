// Netlist after a metal-only change, in which a used spare buffer stands between two flops as a hold buffer would
module tme (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;

  wire launch_qn, launch_held, d_held, tie_low;

  SDFHx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d_held), .SE(scan_en), .SI(d), .QN(launch_qn));
  SDFHx1_ASAP7_75t_R u_capture (.CLK(clk), .D(launch_held), .SE(scan_en), .SI(launch_qn), .QN(q));
  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(d_held));

  BUFx4_ASAP7_75t_R spare_c01_buf (.A(launch_qn), .Y(launch_held));
  INVx2_ASAP7_75t_R spare_c01_inv0 (.A(tie_low), .Y());
  TIELOx1_ASAP7_75t_R spare_c01_tie0 (.L(tie_low));
endmodule
