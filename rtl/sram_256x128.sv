// Single-port SRAM, 256 x 128, with its test collar

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_read_data;
  (* keep *) logic [1:0] observe;

  // A memory built-in self-test would take the macro's inputs here, through a multiplexer of its own between the
  // observe taps below and the macro's pins, and compare macro_read_data ahead of the bypass.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // Test collar, active only in scan mode
  // The read data that the logic sees is the write data, which the patterns set and the read registers observe,
  // so no register captures the macro's unknown output.
  assign read_data = scan_mode ? write_data : macro_read_data;

  // The enables and the address reach two observe flip-flops through XOR trees. They load only in scan mode and
  // hold in functional operation.
  always_ff @(posedge clk) begin
    if (scan_mode) begin
      observe <= {^{write_enable, address[7:4]}, ^{chip_enable, address[3:0]}};
    end
  end

endmodule
