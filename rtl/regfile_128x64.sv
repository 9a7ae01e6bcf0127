// Register file, 128 x 64, one read and one write port, with its test collar

module regfile_128x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        test_check,
  input  logic [1:0]  test_expect,
  output logic        mismatch,
  output logic [5:0]  mismatch_bit
);

  logic [63:0] macro_read_data;
  (* keep *) logic [63:0] collar_read_data;
  (* keep *) logic        macro_read_enable;
  (* keep *) logic [6:0]  macro_read_address;
  (* keep *) logic        macro_write_enable;
  (* keep *) logic [6:0]  macro_write_address;
  (* keep *) logic [63:0] macro_write_data;
  (* keep *) logic [63:0] macro_write_mask;
  (* keep *) logic [3:0]  observe;
  logic        check_valid;
  logic [1:0]  check_expect;
  logic [63:0] difference;
  logic [5:0]  lowest;

  // Drive the macro's pins and the collar's taps from the same kept nets
  // Without them synthesis gave the macro pins inverters of their own, whose faults no pattern could observe.
  assign macro_read_enable = read_enable;
  assign macro_read_address = read_address;
  assign macro_write_enable = write_enable;
  assign macro_write_address = write_address;
  assign macro_write_data = write_data;
  assign macro_write_mask = write_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

  // Test collar, active only in scan mode
  // The read data that the logic sees is the write data, which the patterns set and the read registers observe,
  // so no register captures the macro's unknown output. The kept net holds the choice at the macro's pins, where
  // synthesis had moved it behind logic on the macro's data, which no pattern could then test.
  assign collar_read_data = scan_mode ? macro_write_data : macro_read_data;
  assign read_data = collar_read_data;

  // The enables, both addresses and the write mask reach four observe flip-flops through XOR trees. The bank lane
  // drives the mask's 64 bits with five distinct functions (bits 63, 52, 51, 20 and 19 stand for them; bits 62 to
  // 53 and 31 to 21 copy bit 63, 50 to 32 copy 51, 18 to 0 copy 19), and a tree over copies of one function would
  // cancel, so one bit of each function is taken. They load only in scan mode and hold in functional operation.
  always_ff @(posedge clk) begin
    if (scan_mode) begin
      observe <= {
        ^{macro_read_address[2:0], macro_write_mask[51], macro_write_mask[20]},
        ^{macro_read_enable, macro_read_address[6:3]},
        ^{macro_write_address[2:0], macro_write_mask[63], macro_write_mask[52], macro_write_mask[19]},
        ^{macro_write_enable, macro_write_address[6:3]}
      };
    end
  end

  // Self-test checker
  // The read data enters through AND gates that the registered compare enable opens, so the checker holds still
  // in functional operation. Expected words alternate between even and odd bits.
  always_ff @(posedge clk) begin
    check_valid <= test_check;
    check_expect <= test_expect;
  end

  assign difference = (collar_read_data & {64{check_valid}}) ^ {32{check_expect}};

  // Find the lowest differing bit
  always_comb begin
    lowest = 6'd0;
    for (int b = 63; b >= 0; b--) begin
      if (difference[b]) begin
        lowest = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    mismatch <= |difference;
    mismatch_bit <= lowest;
  end

endmodule
