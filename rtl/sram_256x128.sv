// Single-port SRAM, 256 x 128, with its test collar

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         test_check,
  input  logic [1:0]   test_expect,
  output logic         mismatch,
  output logic [6:0]   mismatch_bit
);

  logic [127:0] macro_read_data;
  (* keep *) logic [127:0] collar_read_data;
  (* keep *) logic         macro_chip_enable;
  (* keep *) logic         macro_write_enable;
  (* keep *) logic [7:0]   macro_address;
  (* keep *) logic [127:0] macro_write_data;
  (* keep *) logic [1:0]   observe;
  logic         check_valid;
  logic [1:0]   check_expect;
  logic [127:0] difference;
  logic [6:0]   lowest;

  // Drive the macro's pins and the collar's taps from the same kept nets
  // Without them synthesis gave the macro pins inverters of their own, whose faults no pattern could observe.
  assign macro_chip_enable = chip_enable;
  assign macro_write_enable = write_enable;
  assign macro_address = address;
  assign macro_write_data = write_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // Test collar, active only in scan mode
  // The read data that the logic sees is the write data, which the patterns set and the read registers observe,
  // so no register captures the macro's unknown output. The kept net holds the choice at the macro's pins, where
  // synthesis had moved it behind logic on the macro's data, which no pattern could then test.
  assign collar_read_data = scan_mode ? macro_write_data : macro_read_data;
  assign read_data = collar_read_data;

  // The enables and the address reach two observe flip-flops through XOR trees. They load only in scan mode and
  // hold in functional operation.
  always_ff @(posedge clk) begin
    if (scan_mode) begin
      observe <= {^{macro_write_enable, macro_address[7:4]}, ^{macro_chip_enable, macro_address[3:0]}};
    end
  end

  // Self-test checker
  // The read data enters through AND gates that the registered compare enable opens, so the checker holds still
  // in functional operation. Expected words alternate between even and odd bits.
  always_ff @(posedge clk) begin
    check_valid <= test_check;
    check_expect <= test_expect;
  end

  assign difference = (collar_read_data & {128{check_valid}}) ^ {64{check_expect}};

  // Find the lowest differing bit
  always_comb begin
    lowest = 7'd0;
    for (int b = 127; b >= 0; b--) begin
      if (difference[b]) begin
        lowest = 7'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    mismatch <= |difference;
    mismatch_bit <= lowest;
  end

endmodule
