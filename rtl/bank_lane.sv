// Bank lane

module bank_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         ds_present,
  input  logic         ds_valid,
  input  logic         ds_read,
  input  logic         ds_first,
  input  logic [1:0]   ds_kind,
  input  logic [4:0]   ds_index,
  input  logic [7:0]   ds_bin,
  input  logic [63:0]  ds_key,
  input  logic [31:0]  ds_data,
  input  logic [1:0]   ds_flags,
  input  logic         flush,
  output logic         init_walking,
  output logic         release_walking,
  output logic         buffer_full,
  output logic         post_block,
  output logic [1:0]   buffer_valid,
  output logic [7:0]   buffer_bin0,
  output logic [7:0]   buffer_bin1,
  output logic [2:0]   stage_valid,
  output logic         rd_arrival,
  output logic [63:0]  rd_key,
  output logic [7:0]   sl_bin,
  output logic [15:0]  sl_version,
  output logic         cm_valid,
  output logic         cm_first,
  output logic [1:0]   cm_kind,
  output logic [4:0]   cm_index,
  output logic [7:0]   cm_bin,
  output logic [63:0]  cm_key,
  output logic [31:0]  cm_data,
  output logic [1:0]   cm_flags,
  output logic [15:0]  cm_version,
  output logic [15:0]  cm_version_next,
  output logic         cm_overflow,
  output logic         cm_full,
  output logic         cm_hit,
  output logic [15:0]  cm_hit_sequence,
  output logic [15:0]  cm_hit_handle,
  input  logic         meta_write,
  input  logic         meta_return,
  input  logic         buffer_push,
  input  logic [15:0]  buffer_sequence,
  input  logic         release_walk_start,
  input  logic         test_walk_start,
  input  logic         test_march,
  input  logic         test_access,
  input  logic         test_write,
  input  logic [7:0]   test_row,
  input  logic [1:0]   test_data,
  input  logic         test_check,
  input  logic [1:0]   test_expect,
  input  logic         test_meta_read,
  input  logic         test_meta_write,
  input  logic [6:0]   test_meta_row,
  input  logic [1:0]   test_meta_data,
  input  logic [1:0]   test_meta_mask,
  input  logic         test_meta_check,
  input  logic [1:0]   test_meta_expect,
  output logic [3:0]   mismatch,
  output logic [3:0][6:0] mismatch_bit,
  output logic         busy
);

  localparam logic [1:0] ARRIVAL = 2'd0;
  localparam logic [1:0] FULL_POST = 2'd1;

  logic [127:0] key0_rdata;
  logic [127:0] key1_rdata;
  logic [127:0] entry_rdata;
  logic [63:0]  meta_rdata;
  logic         unused_meta;

  logic         writing;
  logic [7:0]   leg_address;
  logic [7:0]   ram_address;
  logic         key0_leg_enable;
  logic         key0_leg_write;
  logic         key1_leg_enable;
  logic         key1_leg_write;
  logic         entry_leg_enable;
  logic         entry_leg_write;
  logic [127:0] key_leg_data;
  logic [127:0] entry_leg_data;
  logic [5:0]   meta_mismatch_bit;
  logic         meta_wen;
  logic [6:0]   meta_waddr;
  logic [63:0]  meta_wdata;
  logic [63:0]  meta_wmask;
  logic [20:0]  meta_half;
  logic [6:0]   walk_row;

  logic [1:0]   buffer_count;
  logic [7:0]   buffer_bin     [2];
  logic         buffer_sel     [2];
  logic [127:0] buffer_key     [2];
  logic [127:0] buffer_entry   [2];
  logic         buffer_read;
  logic         buffer_write;
  logic [127:0] push_entry;
  logic [2:0]   posts_in_flight;

  logic         rd_valid;
  logic         rd_first;
  logic [1:0]   rd_kind;
  logic [4:0]   rd_index;
  logic [7:0]   rd_bin;
  logic [31:0]  rd_data;
  logic [1:0]   rd_flags;
  logic [20:0]  rd_meta;
  logic [3:0]   rd_hit;
  logic [3:0]   rd_free;
  logic [5:0]   rd_order;
  logic         rd_key_sel;

  logic         sl_valid;
  logic         sl_first;
  logic [1:0]   sl_kind;
  logic [4:0]   sl_index;
  logic [63:0]  sl_key;
  logic [31:0]  sl_data;
  logic [1:0]   sl_flags;
  logic [3:0]   sl_hit;
  logic [3:0]   sl_mask;
  logic         sl_overflow;
  logic [3:0]   sl_free;
  logic         sl_key_sel;
  logic [127:0] sl_key_row;
  logic [127:0] sl_entry_row;
  logic [5:0]   sl_order;

  logic [15:0]  way_sequence [4];
  logic [15:0]  way_handle   [4];
  logic         low_pick;
  logic         high_pick;
  logic         pair_pick;
  logic         pair_older;
  logic [15:0]  low_sequence;
  logic [15:0]  high_sequence;
  logic [15:0]  low_handle;
  logic [15:0]  high_handle;
  logic [3:0]   winner;
  logic [127:0] merged_key_row;
  logic [127:0] merged_entry_row;

  logic [3:0]   cm_mask;
  logic [3:0]   cm_mask_insert;
  logic [3:0]   cm_mask_remove;
  logic [3:0]   cm_free;
  logic         cm_key_sel;
  logic [127:0] cm_key_row;
  logic [127:0] cm_entry_row;

  // Read on dispatch, write the buffer head when the bank is not read
  // The self-test drives the buffer's leg of each multiplexer, with the write enable low for its reads, so the
  // read address from dispatch passes no gate of its own.
  assign writing = !ds_read && buffer_count != 2'd0;
  assign leg_address = test_march ? test_row : buffer_bin[buffer_read];
  assign ram_address = ds_read ? ds_bin : leg_address;
  assign key_leg_data = test_march ? {64{test_data}} : buffer_key[buffer_read];
  assign entry_leg_data = test_march ? {64{test_data}} : buffer_entry[buffer_read];

  // Enables of the buffer and self-test leg
  always_comb begin
    if (test_march) begin
      key0_leg_enable = test_access;
      key0_leg_write = test_write;
      key1_leg_enable = test_access;
      key1_leg_write = test_write;
      entry_leg_enable = test_access;
      entry_leg_write = test_write;
    end else begin
      key0_leg_enable = buffer_count != 2'd0 && !buffer_sel[buffer_read];
      key0_leg_write = key0_leg_enable;
      key1_leg_enable = buffer_count != 2'd0 && buffer_sel[buffer_read];
      key1_leg_write = key1_leg_enable;
      entry_leg_enable = buffer_count != 2'd0;
      entry_leg_write = entry_leg_enable;
    end
  end

  sram_256x128 u_key_ram0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (ds_read || key0_leg_enable),
    .write_enable (!ds_read && key0_leg_write),
    .address      (ram_address),
    .write_data   (key_leg_data),
    .read_data    (key0_rdata),
    .test_check   (test_check),
    .test_expect  (test_expect),
    .mismatch     (mismatch[0]),
    .mismatch_bit (mismatch_bit[0])
  );

  sram_256x128 u_key_ram1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (ds_read || key1_leg_enable),
    .write_enable (!ds_read && key1_leg_write),
    .address      (ram_address),
    .write_data   (key_leg_data),
    .read_data    (key1_rdata),
    .test_check   (test_check),
    .test_expect  (test_expect),
    .mismatch     (mismatch[1]),
    .mismatch_bit (mismatch_bit[1])
  );

  sram_256x128 u_entry_ram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (ds_read || entry_leg_enable),
    .write_enable (!ds_read && entry_leg_write),
    .address      (ram_address),
    .write_data   (entry_leg_data),
    .read_data    (entry_rdata),
    .test_check   (test_check),
    .test_expect  (test_expect),
    .mismatch     (mismatch[2]),
    .mismatch_bit (mismatch_bit[2])
  );

  regfile_128x64 u_meta_ram (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (ds_read || test_meta_read),
    .read_address  (test_march ? test_meta_row : ds_bin[7:1]),
    .read_data     (meta_rdata),
    .write_enable  (meta_wen),
    .write_address (meta_waddr),
    .write_data    (meta_wdata),
    .write_mask    (meta_wmask),
    .test_check    (test_meta_check),
    .test_expect   (test_meta_expect),
    .mismatch      (mismatch[3]),
    .mismatch_bit  (meta_mismatch_bit)
  );

  assign mismatch_bit[3] = {1'b0, meta_mismatch_bit};

  // Form the meta write of a commit or a walk
  always_comb begin
    if (meta_return) begin
      meta_half = {1'b1, cm_version_next, cm_mask};
    end else if (cm_kind == ARRIVAL) begin
      meta_half = {cm_overflow, cm_version_next, cm_mask_remove};
    end else begin
      meta_half = {cm_overflow, cm_version_next, cm_mask_insert};
    end
  end

  always_comb begin
    if (test_march) begin
      meta_wen = test_meta_write;
      meta_waddr = test_meta_row;
      meta_wdata = {32{test_meta_data}};
      meta_wmask = {32{test_meta_mask}};
    end else if (init_walking || release_walking) begin
      meta_wen = 1'b1;
      meta_waddr = walk_row;
      meta_wdata = 64'b0;
      meta_wmask = init_walking ? {64{1'b1}} : {11'b0, 1'b1, 20'b0, 11'b0, 1'b1, 20'b0};
    end else begin
      meta_wen = meta_write;
      meta_waddr = cm_bin[7:1];
      meta_wdata = {11'b0, meta_half, 11'b0, meta_half};
      meta_wmask = cm_bin[0] ? {11'b0, {21{1'b1}}, 32'b0} : {32'b0, 11'b0, {21{1'b1}}};
    end
  end

  // Walk the meta rows after reset, after a release and after the self-test
  always_ff @(posedge clk) begin
    if (rst) begin
      init_walking <= 1'b1;
      release_walking <= 1'b0;
      walk_row <= 7'd0;
    end else if (test_walk_start) begin
      init_walking <= 1'b1;
      walk_row <= 7'd0;
    end else if (release_walk_start) begin
      release_walking <= 1'b1;
      walk_row <= 7'd0;
    end else if (init_walking || release_walking) begin
      walk_row <= walk_row + 7'd1;
      if (walk_row == 7'd127) begin
        init_walking <= 1'b0;
        release_walking <= 1'b0;
      end
    end
  end

  // Write buffer
  // The entries stay in place and two pointers move, so the late read
  // decision of dispatch reaches no register enable.
  always_comb begin
    push_entry = cm_entry_row;
    for (int w = 0; w < 4; w++) begin
      if (cm_free[w]) begin
        push_entry[32 * w +: 16] = buffer_sequence;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, writing};
      if (writing) begin
        buffer_read <= !buffer_read;
      end
      if (buffer_push) begin
        buffer_write <= !buffer_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (buffer_push && buffer_write == i[0]) begin
        buffer_bin[i] <= cm_bin;
        buffer_sel[i] <= cm_key_sel;
        buffer_key[i] <= cm_key_row;
        buffer_entry[i] <= push_entry;
      end
    end
  end

  // Check the write buffer
  // A push into a full buffer is legal only at an edge that also writes the
  // oldest row, which the full-buffer stall keeps free of reads.
  always_ff @(posedge clk) begin
    if (!rst) begin
      // Hold at most two rows
      assert (buffer_count != 2'd3);

      // Push only where there is room
      assert (!(buffer_push && buffer_count == 2'd2 && !writing));

      // Read no bank whose buffer is full
      assert (!(ds_read && buffer_count == 2'd2));

      // Read no bin with a row still buffered
      assert (!(ds_read && buffer_valid[0] && buffer_bin[0] == ds_bin));
      assert (!(ds_read && buffer_valid[1] && buffer_bin[1] == ds_bin));
    end
  end

  // Keep the walks apart from dispatch and commits
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(meta_write && (init_walking || release_walking)));
      assert (!(ds_read && (init_walking || release_walking)));
    end
  end

  // Keep the self-test apart from dispatch, commits, the write buffer and the walks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(test_march && (ds_read || meta_write || buffer_count != 2'd0 || init_walking || release_walking)));
    end
  end

  assign buffer_valid[0] = buffer_count == 2'd2 || (buffer_count == 2'd1 && !buffer_read);
  assign buffer_valid[1] = buffer_count == 2'd2 || (buffer_count == 2'd1 && buffer_read);
  assign buffer_bin0 = buffer_bin[0];
  assign buffer_bin1 = buffer_bin[1];
  assign buffer_full = buffer_count == 2'd2;

  // Keep room in the buffer for every post in flight
  assign posts_in_flight = {2'b0, rd_valid && rd_kind == FULL_POST}
                         + {2'b0, sl_valid && sl_kind == FULL_POST}
                         + {2'b0, cm_valid && cm_kind == FULL_POST};
  assign post_block = {1'b0, buffer_count} + posts_in_flight >= 3'd2;

  // Dispatch to RD
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ds_valid && !flush;
    end
  end

  // Load the payload whenever a candidate waits, to keep the late dispatch
  // decision off the register enables
  always_ff @(posedge clk) begin
    if (ds_present) begin
      rd_first <= ds_first;
      rd_kind <= ds_kind;
      rd_index <= ds_index;
      rd_bin <= ds_bin;
      rd_key <= ds_key;
      rd_data <= ds_data;
      rd_flags <= ds_flags;
    end
  end

  assign rd_arrival = rd_valid && rd_kind == ARRIVAL;

  // Leave the other bin of the meta row unread
  assign unused_meta = ^{meta_rdata[63:53], meta_rdata[31:21]};

  // Compare the ways
  assign rd_meta = rd_bin[0] ? meta_rdata[52:32] : meta_rdata[20:0];
  assign rd_hit[0] = rd_meta[0] && key0_rdata[63:0] == rd_key;
  assign rd_hit[1] = rd_meta[1] && key0_rdata[127:64] == rd_key;
  assign rd_hit[2] = rd_meta[2] && key1_rdata[63:0] == rd_key;
  assign rd_hit[3] = rd_meta[3] && key1_rdata[127:64] == rd_key;

  // Find the free way
  assign rd_free[0] = !rd_meta[0];
  assign rd_free[1] = rd_meta[0] && !rd_meta[1];
  assign rd_free[2] = rd_meta[0] && rd_meta[1] && !rd_meta[2];
  assign rd_free[3] = rd_meta[0] && rd_meta[1] && rd_meta[2] && !rd_meta[3];
  assign rd_key_sel = rd_meta[0] && rd_meta[1];

  // Order the four ways by sequence, ahead of the hits
  assign rd_order[0] = older(entry_rdata[15:0], entry_rdata[47:32]);
  assign rd_order[1] = older(entry_rdata[79:64], entry_rdata[111:96]);
  assign rd_order[2] = older(entry_rdata[15:0], entry_rdata[79:64]);
  assign rd_order[3] = older(entry_rdata[15:0], entry_rdata[111:96]);
  assign rd_order[4] = older(entry_rdata[47:32], entry_rdata[79:64]);
  assign rd_order[5] = older(entry_rdata[47:32], entry_rdata[111:96]);

  // Register the read for SL
  always_ff @(posedge clk) begin
    if (rst) begin
      sl_valid <= 1'b0;
    end else begin
      sl_valid <= rd_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      sl_first <= rd_first;
      sl_kind <= rd_kind;
      sl_index <= rd_index;
      sl_bin <= rd_bin;
      sl_key <= rd_key;
      sl_data <= rd_data;
      sl_flags <= rd_flags;
      sl_hit <= rd_hit;
      sl_mask <= rd_meta[3:0];
      sl_version <= rd_meta[19:4];
      sl_overflow <= rd_meta[20];
      sl_free <= rd_free;
      sl_key_sel <= rd_key_sel;
      sl_key_row <= rd_key_sel ? key1_rdata : key0_rdata;
      sl_entry_row <= entry_rdata;
      sl_order <= rd_order;
    end
  end

  // Pick the oldest hit in the bin
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_sequence[w] = sl_entry_row[32 * w +: 16];
      way_handle[w] = sl_entry_row[32 * w + 16 +: 16];
    end
  end

  assign low_pick = sl_hit[0] && (!sl_hit[1] || sl_order[0]);
  assign high_pick = sl_hit[2] && (!sl_hit[3] || sl_order[1]);
  assign low_sequence = low_pick ? way_sequence[0] : way_sequence[1];
  assign high_sequence = high_pick ? way_sequence[2] : way_sequence[3];
  assign low_handle = low_pick ? way_handle[0] : way_handle[1];
  assign high_handle = high_pick ? way_handle[2] : way_handle[3];
  assign pair_older = low_pick ? (high_pick ? sl_order[2] : sl_order[3]) : (high_pick ? sl_order[4] : sl_order[5]);
  assign pair_pick = (sl_hit[0] || sl_hit[1]) && (!(sl_hit[2] || sl_hit[3]) || pair_older);
  assign winner = pair_pick ? {2'b00, !low_pick, low_pick} : {!high_pick, high_pick, 2'b00};

  // Merge the post into its free way
  assign merged_key_row = (sl_free[1] || sl_free[3]) ? {sl_key, sl_key_row[63:0]} : {sl_key_row[127:64], sl_key};

  always_comb begin
    merged_entry_row = sl_entry_row;
    for (int w = 0; w < 4; w++) begin
      if (sl_free[w]) begin
        merged_entry_row[32 * w + 16 +: 16] = sl_data[15:0];
      end
    end
  end

  // Register SL for the commit
  always_ff @(posedge clk) begin
    if (rst) begin
      cm_valid <= 1'b0;
    end else begin
      cm_valid <= sl_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (sl_valid) begin
      cm_first <= sl_first;
      cm_kind <= sl_kind;
      cm_index <= sl_index;
      cm_bin <= sl_bin;
      cm_key <= sl_key;
      cm_data <= sl_data;
      cm_flags <= sl_flags;
      cm_version <= sl_version;
      cm_version_next <= sl_version + 16'd1;
      cm_overflow <= sl_overflow;
      cm_full <= &sl_mask;
      cm_hit <= |sl_hit;
      cm_hit_sequence <= pair_pick ? low_sequence : high_sequence;
      cm_hit_handle <= pair_pick ? low_handle : high_handle;
      cm_mask <= sl_mask;
      cm_mask_insert <= sl_mask | sl_free;
      cm_mask_remove <= sl_mask & ~winner;
      cm_free <= sl_free;
      cm_key_sel <= sl_key_sel;
      cm_key_row <= merged_key_row;
      cm_entry_row <= merged_entry_row;
    end
  end

  assign stage_valid = {cm_valid, sl_valid, rd_valid};

  // Check that a replay empties the lane
  assert property (@(posedge clk) disable iff (rst) flush |=> stage_valid == 3'b000);
  assign busy = buffer_count != 2'd0 || init_walking || release_walking || |stage_valid;

  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    return 1'((first - second) >> 15);
  endfunction

endmodule
