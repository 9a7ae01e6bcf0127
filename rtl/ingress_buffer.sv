// Ingress skid buffer

module ingress_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        closed,
  input  logic        walking,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        ready,
  output logic        accept,
  input  logic        other_accept,
  input  logic        other_take,
  input  logic [1:0]  other_count,
  input  logic        other_first,
  output logic [1:0]  count,
  output logic        head_valid,
  output logic [95:0] head_data,
  output logic [1:0]  head_wait,
  input  logic        take
);

  logic [95:0] entry_data [2];
  logic [1:0]  entry_wait [2];
  logic [1:0]  count_next;
  logic [1:0]  wait_new;
  logic        write_slot;
  logic [1:0]  wait_shifted [2];
  logic        in_ready;

  // The port's closer holds the ready output low from the first edge of the synchronized reset, at which the
  // register in_ready is cleared.
  assign ready = in_ready && !closed;
  assign accept = in_valid && ready;
  assign head_valid = count != 2'd0;
  assign head_data = entry_data[0];
  assign head_wait = entry_wait[0];

  // Count the older operations still waiting at the other port
  always_comb begin
    wait_new = other_count - {1'b0, other_take};
    if (other_accept && other_first) begin
      wait_new = wait_new + 2'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      wait_shifted[i] = entry_wait[i];
      if (other_take && entry_wait[i] != 2'd0) begin
        wait_shifted[i] = entry_wait[i] - 2'd1;
      end
    end
  end

  assign count_next = count + {1'b0, accept} - {1'b0, take};
  assign write_slot = count == 2'd1 && !take;

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= !walking && count_next != 2'd2;
    end
  end

  // Shift on take, write behind the last entry
  always_ff @(posedge clk) begin
    if (take) begin
      entry_data[0] <= entry_data[1];
      entry_wait[0] <= wait_shifted[1];
    end else begin
      entry_wait[0] <= wait_shifted[0];
    end
    entry_wait[1] <= wait_shifted[1];
    if (accept && !write_slot) begin
      entry_data[0] <= in_data;
      entry_wait[0] <= wait_new;
    end
    if (accept && write_slot) begin
      entry_data[1] <= in_data;
      entry_wait[1] <= wait_new;
    end
  end

endmodule
