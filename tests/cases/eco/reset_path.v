// A reset input into the first stage of a synchronizer beside a register-to-register path, for the ECO setup check
module reset_path (clk, rst_n, d, q, synced);
  input clk;
  input rst_n;
  input d;
  output q;
  output synced;
  wire launched;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launched));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(launched), .QN(q));
  DFFHQNx1_ASAP7_75t_R first_stage (.CLK(clk), .D(rst_n), .QN(synced));
endmodule
