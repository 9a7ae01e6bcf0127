// SRAM macro model, 256 x 128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic [127:0] read_word;
  logic [7:0]   address;
  logic [127:0] data_stuck_high;
  logic [7:0]   address_stuck_low;

  // Stick one pin for the self-test's fault runs
  // The testbench may not name anything inside the engine, so the model finds its own instance by its path.
  // +fault=data holds rd_out[37] of bank 1's key memory 1 at 1, and +fault=address holds addr_in[3] of bank 0's
  // entry memory at 0, so that row 8 aliases row 0.
  initial begin
    string fault;
    string path;
    data_stuck_high = '0;
    address_stuck_low = '0;
    path = $sformatf("%m");
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault == "data" && contains(path, "u_bank1.u_key_ram1.")) data_stuck_high[37] = 1'b1;
      if (fault == "address" && contains(path, "u_bank0.u_entry_ram.")) address_stuck_low[3] = 1'b1;
    end
  end

  assign address = addr_in & ~address_stuck_low;
  assign rd_out = read_word | data_stuck_high;

  // Write the whole row
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[address] <= wd_in;
    end
  end

  // Read, unknown after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      read_word <= memory[address];
    end else begin
      read_word <= 'x;
    end
  end

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

endmodule
