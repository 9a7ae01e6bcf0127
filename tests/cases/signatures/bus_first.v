// Memory read data on a bus net connected by name
module tiny_memory (clk, scan_en, hit, top);
 input clk;
 input scan_en;
 output hit;
 output top;

 wire [127:0] mem_data;
 wire hit_d;
 wire top_d;
 wire hit_qn;
 wire top_qn;

 fakeram_256x128 \u_mem.u_macro  (.rd_out(mem_data),
    .clk(clk));
 NAND2xp33_ASAP7_75t_R _301_ (.A(mem_data[0]),
    .B(mem_data[5]),
    .Y(hit_d));
 SDFHx1_ASAP7_75t_R \u_mem.hit$_DFF_P_  (.CLK(clk),
    .QN(hit_qn),
    .D(hit_d),
    .SE(scan_en),
    .SI(top_qn));
 BUFx2_ASAP7_75t_R _302_ (.A(mem_data[100]),
    .Y(top_d));
 SDFHx1_ASAP7_75t_R \u_mem.top$_DFF_P_  (.CLK(clk),
    .QN(top_qn),
    .D(top_d),
    .SE(scan_en),
    .SI(hit_qn));
 INVx1_ASAP7_75t_R _303_ (.A(hit_qn),
    .Y(hit));
 INVx1_ASAP7_75t_R _304_ (.A(top_qn),
    .Y(top));
endmodule
