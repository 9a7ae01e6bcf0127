// A behavioural statement in a gate-level netlist
module tiny (a, clk, scan_en, y);
 input a;
 input clk;
 input scan_en;
 output y;

 reg q;

 always @(posedge clk) q <= a;
 BUFx2_ASAP7_75t_R _601_ (.A(q),
    .Y(y));
endmodule
