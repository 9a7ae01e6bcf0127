// Wildcard post list

module wildcard_list #(
  parameter int WILDCARD_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane0_arrival,
  input  logic [63:0] lane0_key,
  input  logic        lane1_arrival,
  input  logic [63:0] lane1_key,
  output logic        first_valid,
  output logic [4:0]  first_index,
  output logic [4:0]  first_index_less,
  output logic [15:0] first_sequence,
  output logic [15:0] first_handle,
  output logic        second_valid,
  output logic [4:0]  second_index,
  output logic [4:0]  second_index_less,
  output logic [15:0] second_sequence,
  output logic [15:0] second_handle,
  output logic [3:0]  seen_version,
  output logic [3:0]  version,
  input  logic        insert,
  input  logic [63:0] insert_key,
  input  logic [1:0]  insert_flags,
  input  logic [15:0] insert_sequence,
  input  logic [15:0] insert_handle,
  input  logic        remove,
  input  logic [4:0]  remove_index,
  input  logic        clear,
  output logic [4:0]  count,
  output logic        full
);

  logic [63:0] entry_key      [WILDCARD_DEPTH];
  logic [1:0]  entry_flags    [WILDCARD_DEPTH];
  logic [15:0] entry_sequence [WILDCARD_DEPTH];
  logic [15:0] entry_handle   [WILDCARD_DEPTH];
  logic [WILDCARD_DEPTH-1:0] entry_valid;

  logic [63:0] search_key;
  logic [WILDCARD_DEPTH-1:0] hits;
  logic [WILDCARD_DEPTH-1:0] first_hot;
  logic [WILDCARD_DEPTH-1:0] second_hot;
  logic [4:0]  pick_first_index;
  logic [4:0]  pick_second_index;
  logic [4:0]  pick_first_less;
  logic [4:0]  pick_second_less;
  logic [15:0] pick_first_sequence;
  logic [15:0] pick_second_sequence;
  logic [15:0] pick_first_handle;
  logic [15:0] pick_second_handle;

  // Take the key of the arrival leaving RD
  always_ff @(posedge clk) begin
    if (lane0_arrival || lane1_arrival) begin
      search_key <= lane0_arrival ? lane0_key : lane1_key;
    end
  end

  // Compare every entry
  always_comb begin
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      hits[i] = entry_valid[i]
             && entry_key[i][11:0] == search_key[11:0]
             && (entry_flags[i][0] || entry_key[i][31:12] == search_key[31:12])
             && (entry_flags[i][1] || entry_key[i][63:32] == search_key[63:32]);
    end
  end

  // Pick the two lowest-index hits
  always_comb begin
    logic seen_first;
    logic seen_second;
    seen_first = 1'b0;
    seen_second = 1'b0;
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      first_hot[i] = hits[i] && !seen_first;
      second_hot[i] = hits[i] && seen_first && !seen_second;
      seen_second = seen_second || (hits[i] && seen_first);
      seen_first = seen_first || hits[i];
    end
  end

  always_comb begin
    pick_first_index = 5'd0;
    pick_second_index = 5'd0;
    pick_first_less = 5'd0;
    pick_second_less = 5'd0;
    pick_first_sequence = 16'd0;
    pick_second_sequence = 16'd0;
    pick_first_handle = 16'd0;
    pick_second_handle = 16'd0;
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      pick_first_index = pick_first_index | ({5{first_hot[i]}} & i[4:0]);
      pick_second_index = pick_second_index | ({5{second_hot[i]}} & i[4:0]);
      pick_first_less = pick_first_less | ({5{first_hot[i]}} & 5'(i - 1));
      pick_second_less = pick_second_less | ({5{second_hot[i]}} & 5'(i - 1));
      pick_first_sequence = pick_first_sequence | ({16{first_hot[i]}} & entry_sequence[i]);
      pick_second_sequence = pick_second_sequence | ({16{second_hot[i]}} & entry_sequence[i]);
      pick_first_handle = pick_first_handle | ({16{first_hot[i]}} & entry_handle[i]);
      pick_second_handle = pick_second_handle | ({16{second_hot[i]}} & entry_handle[i]);
    end
  end

  // Register the hits for the commit
  always_ff @(posedge clk) begin
    first_valid <= |first_hot;
    second_valid <= |second_hot;
    first_index <= pick_first_index;
    second_index <= pick_second_index;
    first_index_less <= pick_first_less;
    second_index_less <= pick_second_less;
    first_sequence <= pick_first_sequence;
    second_sequence <= pick_second_sequence;
    first_handle <= pick_first_handle;
    second_handle <= pick_second_handle;
    seen_version <= version;
  end

  // Update the list at commit
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      count <= 5'd0;
      version <= 4'd0;
    end else if (clear) begin
      entry_valid <= '0;
      count <= 5'd0;
      version <= version + 4'd1;
    end else if (insert) begin
      for (int i = 0; i < WILDCARD_DEPTH; i++) begin
        if (count == i[4:0]) begin
          entry_valid[i] <= 1'b1;
        end
      end
      count <= count + 5'd1;
      version <= version + 4'd1;
    end else if (remove) begin
      for (int i = 0; i < WILDCARD_DEPTH; i++) begin
        if (i[4:0] >= remove_index) begin
          entry_valid[i] <= (i < WILDCARD_DEPTH - 1) ? entry_valid[(i + 1) % WILDCARD_DEPTH] : 1'b0;
        end
      end
      count <= count - 5'd1;
    end
  end

  // Insert at the end, close the gap on removal
  always_ff @(posedge clk) begin
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      if (insert && count == i[4:0]) begin
        entry_key[i] <= insert_key;
        entry_flags[i] <= insert_flags;
        entry_sequence[i] <= insert_sequence;
        entry_handle[i] <= insert_handle;
      end else if (remove && i < WILDCARD_DEPTH - 1 && i[4:0] >= remove_index) begin
        entry_key[i] <= entry_key[(i + 1) % WILDCARD_DEPTH];
        entry_flags[i] <= entry_flags[(i + 1) % WILDCARD_DEPTH];
        entry_sequence[i] <= entry_sequence[(i + 1) % WILDCARD_DEPTH];
        entry_handle[i] <= entry_handle[(i + 1) % WILDCARD_DEPTH];
      end
    end
  end

  assign full = count == 5'(WILDCARD_DEPTH);

  // Check that one commit makes at most one change
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(insert && (remove || full)));
      assert (!(remove && count == 5'd0));
    end
  end

endmodule
