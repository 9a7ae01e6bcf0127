// AXI4-Lite slave

module axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_closed,
  input  logic        core_closed,
  input  logic        awvalid,
  output logic        awready_out,
  // Byte strobes and address bits 1:0 are ignored, because every write covers a whole register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wvalid,
  output logic        wready_out,
  input  logic [31:0] wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bvalid_out,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rvalid_out,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready,
  output logic        axi_pending
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [31:0] write_data;
  logic        write_busy;
  logic        read_busy;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic        accepting;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_have;
  logic w_have;
  logic ar_have;
  logic served;
  logic channel_free;
  logic issue_write;
  logic issue_read;
  logic write_done;
  logic read_done;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic write_busy_next;
  logic read_busy_next;
  logic bvalid_next;
  logic rvalid_next;

  // Ready and valid outputs
  // The ready and valid registers are cleared at the first edge of the synchronized AXI reset, and the readies
  // follow core_ready at axi_clk edges. The port's closers hold every output low from the AXI reset's first edge,
  // and the readies also from the first axi_clk edge at which the core reset can be seen.
  assign accepting = !port_closed && !core_closed;
  assign awready_out = awready && accepting;
  assign wready_out = wready && accepting;
  assign arready_out = arready && accepting;
  assign bvalid_out = bvalid && !port_closed;
  assign rvalid_out = rvalid && !port_closed;

  // Channel handshakes
  assign aw_take = awvalid && awready_out;
  assign w_take = wvalid && wready_out;
  assign ar_take = arvalid && arready_out;
  assign aw_have = aw_held || aw_take;
  assign w_have = w_held || w_take;
  assign ar_have = ar_held || ar_take;

  // Issue one access at a time, a complete write ahead of a read
  assign served = request_toggle == response_toggle;
  assign channel_free = served && !write_busy && !read_busy && !bvalid && !rvalid;
  assign issue_write = channel_free && aw_have && w_have;
  assign issue_read = channel_free && ar_have && !(aw_have && w_have);

  // Response arrival
  assign write_done = write_busy && served;
  assign read_done = read_busy && served;

  // Next state
  assign aw_held_next = aw_have && !issue_write;
  assign w_held_next = w_have && !issue_write;
  assign ar_held_next = ar_have && !issue_read;
  assign write_busy_next = issue_write || (write_busy && !served);
  assign read_busy_next = issue_read || (read_busy && !served);
  assign bvalid_next = write_done || (bvalid && !(bvalid_out && bready));
  assign rvalid_next = read_done || (rvalid && !(rvalid_out && rready));

  // Channel state and ready outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_busy <= 1'b0;
      read_busy <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      axi_pending <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      write_busy <= write_busy_next;
      read_busy <= read_busy_next;
      bvalid <= bvalid_next;
      rvalid <= rvalid_next;
      awready <= core_ready && !aw_held_next && !write_busy_next && !bvalid_next;
      wready <= core_ready && !w_held_next && !write_busy_next && !bvalid_next;
      arready <= core_ready && !ar_held_next && !read_busy_next && !rvalid_next;
      axi_pending <= awvalid || wvalid || arvalid || aw_held_next || w_held_next || ar_held_next
                     || write_busy_next || read_busy_next || !served;
    end
  end

  // Held address and data
  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_address <= awaddr[11:2];
    end
    if (w_take) begin
      write_data <= wdata;
    end
    if (ar_take) begin
      read_address <= araddr[11:2];
    end
  end

  // Request to the control registers
  // An AXI reset leaves response_toggle as it was, so a toggle that differs
  // afterwards asks for a read of ID, which the slave waits out before it issues.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
    end else if (issue_write) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b1;
      request_address <= aw_held ? write_address : awaddr[11:2];
    end else if (issue_read) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b0;
      request_address <= ar_held ? read_address : araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      request_wdata <= w_held ? write_data : wdata;
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (rst) begin
      bresp <= RESP_OKAY;
    end else if (write_done) begin
      bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= '0;
      rresp <= RESP_OKAY;
    end else if (read_done) begin
      rdata <= response_rdata;
      rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
