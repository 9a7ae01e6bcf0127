// Result queue

module result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        closed,
  input  logic        first_valid,
  input  logic [51:0] first_data,
  input  logic        second_valid,
  input  logic [51:0] second_data,
  input  logic        res_ready,
  output logic        valid,
  output logic [63:0] res_data,
  output logic [4:0]  count,
  output logic        busy
);

  logic [51:0] entry [16];
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [3:0]  tail_plus;
  logic        load;
  logic [51:0] out_data;
  logic        res_valid;
  logic        take;

  // The port's closer holds the valid output low from the first edge of the synchronized reset, at which the
  // register res_valid is cleared, and a result that it holds back is not taken.
  assign valid = res_valid && !closed;
  assign take = valid && res_ready;

  assign count = tail - head;
  assign tail_plus = tail[3:0] + 4'd1;
  assign load = (!res_valid || take) && count != 5'd0;

  // Write up to two results in order
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (first_valid && tail[3:0] == i[3:0]) begin
        entry[i] <= first_data;
      end else if (second_valid && tail_plus == i[3:0]) begin
        entry[i] <= second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 5'd0;
      tail <= 5'd0;
      res_valid <= 1'b0;
    end else begin
      tail <= tail + {4'b0, first_valid} + {4'b0, second_valid};
      if (load) begin
        head <= head + 5'd1;
        res_valid <= 1'b1;
      end else if (take) begin
        res_valid <= 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= entry[head[3:0]];
    end
  end

  // Check that dispatch reserved a slot for every result
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count <= 5'd16);
      assert (!(count == 5'd16 && first_valid));
      assert (!(second_valid && !first_valid));
      assert ({1'b0, count} + {5'b0, first_valid} + {5'b0, second_valid} <= 6'd16);
    end
  end

  assign res_data = {12'b0, out_data};
  assign busy = res_valid || count != 5'd0;

endmodule
