// Two flops with no logic between them, for the ECO timing checks
module short_path (clk, d, q);
  input clk;
  input d;
  output q;
  wire launched;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launched));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(launched), .QN(q));
endmodule
