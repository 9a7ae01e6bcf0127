/* Memory read data on a concatenation of part buses and a single bit */
module tiny_memory(clk, scan_en, hit, top);
  input clk;
  input scan_en;
  output hit;
  output top;
  wire [127:6] mem_high;
  wire m5;
  wire [4:0] mem_low;
  wire [1:0] inverted;
  wire hit_d;
  wire hit_qn;
  wire top_qn;
  fakeram_256x128 \u_mem.u_macro  (
    .clk(clk),
    .rd_out({ mem_high, m5, mem_low })
  );
  INVx1_ASAP7_75t_R _401_ (
    .A(mem_low[0]),
    .Y(inverted[0])
  );
  INVx1_ASAP7_75t_R _402_ (
    .A(m5),
    .Y(inverted[1])
  );
  OR2x2_ASAP7_75t_R _403_ (
    .A(inverted[1]),
    .B(inverted[0]),
    .Y(hit_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_mem.hit$_DFF_P_  (
    .QN(hit_qn),
    .CLK(clk),
    .D(hit_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_mem.top$_DFF_P_  (
    .QN(top_qn),
    .CLK(clk),
    .D(mem_high[100])
  );
  INVx1_ASAP7_75t_R _404_ (
    .A(hit_qn),
    .Y(hit)
  );
  INVx1_ASAP7_75t_R _405_ (
    .A(top_qn),
    .Y(top)
  );
endmodule
