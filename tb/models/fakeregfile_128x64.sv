// Register file macro model, 128 x 64

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        collision;
  logic [63:0] mask;
  logic [63:0] mask_stuck_high;

  // Stick one pin for the self-test's fault runs
  // The testbench may not name anything inside the engine, so the model finds its own instance by its path.
  // +fault=mask holds wmask_in[0] of bank 1's meta memory at 1.
  initial begin
    string fault;
    string path;
    mask_stuck_high = '0;
    path = $sformatf("%m");
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault == "mask" && contains(path, "u_bank1.u_meta_ram.")) mask_stuck_high[0] = 1'b1;
    end
  end

  assign mask = wmask_in | mask_stuck_high;

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~mask) | (wdata_in & mask);
    end
  end

  // Return the inverted row on a same-row read and write, because the macro's
  // data is undefined then and a two-state simulator can't show X.
  assign collision = ren_in && wen_in && raddr_in == waddr_in;

  always_ff @(posedge rclk) begin
    if (collision) begin
      rdata_out <= ~memory[raddr_in];
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

endmodule
