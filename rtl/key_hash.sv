// Keyed bin hash

module key_hash (
  input  logic        clk,
  input  logic        rst,
  input  logic        take,
  input  logic [95:0] data,
  input  logic [71:0] seed,
  output logic        hs_valid,
  output logic [8:0]  hs_bin,
  output logic [95:0] hs_data
);

  logic [63:0] mixed;
  logic [63:0] folded_in;
  logic [8:0]  folded;

  // Mix the key with the seed
  assign mixed = data[63:0] ^ seed[63:0];
  assign folded_in = mixed ^ ({mixed[56:0], mixed[63:57]} & {mixed[44:0], mixed[63:45]});

  // Fold to nine bits
  assign folded = folded_in[8:0] ^ folded_in[17:9] ^ folded_in[26:18] ^ folded_in[35:27]
                ^ folded_in[44:36] ^ folded_in[53:45] ^ folded_in[62:54] ^ {8'b0, folded_in[63]};

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_valid <= 1'b0;
    end else begin
      hs_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hs_bin <= folded ^ {seed[71:64], 1'b0};
      hs_data <= data;
    end
  end

endmodule
