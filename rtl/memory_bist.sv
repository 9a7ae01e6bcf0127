// Memory self-test controller

module memory_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        lanes_quiet,
  input  logic        walking,
  input  logic [7:0]  mismatch,
  input  logic [7:0][6:0] mismatch_bit,
  output logic        running,
  output logic        walk_start,
  output logic [8:0]  result,
  output logic [31:0] first_failure,
  output logic        test_march,
  output logic        test_access,
  output logic        test_write,
  output logic [7:0]  test_row,
  output logic [1:0]  test_data,
  output logic        test_check,
  output logic [1:0]  test_expect,
  output logic        test_meta_read,
  output logic        test_meta_write,
  output logic [6:0]  test_meta_row,
  output logic [1:0]  test_meta_data,
  output logic [1:0]  test_meta_mask,
  output logic        test_meta_check,
  output logic [1:0]  test_meta_expect
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUIET = 3'd1;
  localparam logic [2:0] MARCH = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] LAUNCH = 3'd4;
  localparam logic [2:0] WALK = 3'd5;

  // Last element of each sequence
  localparam logic [3:0] RAM_LAST = 4'd11;
  localparam logic [3:0] META_LAST = 4'd14;

  logic [2:0] state;
  logic [1:0] drain_count;
  logic [7:0] failed;
  logic       done;

  // Sequence of the 256-row memories
  logic [3:0] ram_element;
  logic [7:0] ram_row;
  logic       ram_second;
  logic       ram_done;
  logic [2:0] ram_base;
  logic       ram_background;
  logic       ram_two;
  logic       ram_down;
  logic       ram_next_down;
  logic       ram_row_last;
  logic       ram_write;
  logic       ram_value;
  logic [1:0] ram_word;

  // Sequence of the 128-row meta memories
  logic [3:0] meta_element;
  logic [6:0] meta_row;
  logic       meta_second;
  logic       meta_done;
  logic [2:0] meta_base;
  logic       meta_background;
  logic       meta_two;
  logic       meta_down;
  logic       meta_next_down;
  logic       meta_row_last;
  logic       meta_write;
  logic       meta_value;
  logic [1:0] meta_word;
  logic [1:0] meta_mask;

  // Element and row of each read, up to its compare
  logic [3:0] ram_check_element [3];
  logic [7:0] ram_check_row     [3];
  logic [3:0] meta_check_element [3];
  logic [6:0] meta_check_row     [3];

  logic [2:0] failing_macro;
  logic       failing_meta;

  assign running = state != IDLE;
  assign result = {done, failed};

  // Run state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      drain_count <= 2'd0;
      walk_start <= 1'b0;
      done <= 1'b0;
    end else begin
      walk_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIET;
            done <= 1'b0;
          end
        end
        QUIET: begin
          if (lanes_quiet) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (ram_done && meta_done) begin
            state <= DRAIN;
            drain_count <= 2'd0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= LAUNCH;
            walk_start <= 1'b1;
          end
        end
        LAUNCH: begin
          state <= WALK;
        end
        WALK: begin
          if (!walking) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Decode the 256-row element
  // Elements 0 to 5 run on the solid background and 6 to 11 on the checkerboard.
  assign ram_background = ram_element >= 4'd6;
  assign ram_base = ram_background ? 3'(ram_element - 4'd6) : ram_element[2:0];
  assign ram_two = ram_base != 3'd0 && ram_base != 3'd5;
  assign ram_down = ram_base >= 3'd3;
  assign ram_next_down = ram_base == 3'd2 || ram_base == 3'd3 || ram_base == 3'd4;
  assign ram_row_last = ram_down ? ram_row == 8'd0 : ram_row == 8'd255;
  assign ram_write = ram_second || ram_base == 3'd0;
  assign ram_value = ram_second ? (ram_base == 3'd1 || ram_base == 3'd3) : (ram_base == 3'd2 || ram_base == 3'd4);
  assign ram_word = {ram_value ^ (ram_background && !ram_row[0]), ram_value ^ (ram_background && ram_row[0])};

  // Decode the meta element
  // Elements 12 to 14 clear the rows and then write through the even and the odd mask bits.
  always_comb begin
    meta_background = meta_element >= 4'd6 && meta_element <= 4'd11;
    meta_base = meta_background ? 3'(meta_element - 4'd6) : meta_element[2:0];
    meta_two = meta_base != 3'd0 && meta_base != 3'd5;
    meta_down = meta_base >= 3'd3;
    meta_next_down = meta_base == 3'd2 || meta_base == 3'd3 || meta_base == 3'd4;
    meta_write = meta_second || meta_base == 3'd0;
    meta_value = meta_second ? (meta_base == 3'd1 || meta_base == 3'd3) : (meta_base == 3'd2 || meta_base == 3'd4);
    meta_word = {meta_value ^ (meta_background && !meta_row[0]), meta_value ^ (meta_background && meta_row[0])};
    meta_mask = 2'b11;
    if (meta_element >= 4'd12) begin
      meta_two = meta_element != 4'd12;
      meta_down = 1'b0;
      meta_next_down = 1'b0;
      meta_write = !meta_second;
      case (meta_element)
        4'd13: begin
          meta_word = meta_second ? 2'b01 : 2'b11;
          meta_mask = 2'b01;
        end
        4'd14: begin
          meta_word = meta_second ? 2'b11 : 2'b10;
          meta_mask = 2'b10;
        end
        default: begin
          meta_word = 2'b00;
        end
      endcase
    end
  end

  assign meta_row_last = meta_down ? meta_row == 7'd0 : meta_row == 7'd127;

  // Step the 256-row sequence
  always_ff @(posedge clk) begin
    if (rst || state != MARCH) begin
      ram_element <= 4'd0;
      ram_row <= 8'd0;
      ram_second <= 1'b0;
      ram_done <= 1'b0;
    end else if (!ram_done) begin
      if (ram_two && !ram_second) begin
        ram_second <= 1'b1;
      end else begin
        ram_second <= 1'b0;
        if (!ram_row_last) begin
          ram_row <= ram_down ? ram_row - 8'd1 : ram_row + 8'd1;
        end else if (ram_element == RAM_LAST) begin
          ram_done <= 1'b1;
        end else begin
          ram_element <= ram_element + 4'd1;
          ram_row <= ram_next_down ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // Step the meta sequence
  always_ff @(posedge clk) begin
    if (rst || state != MARCH) begin
      meta_element <= 4'd0;
      meta_row <= 7'd0;
      meta_second <= 1'b0;
      meta_done <= 1'b0;
    end else if (!meta_done) begin
      if (meta_two && !meta_second) begin
        meta_second <= 1'b1;
      end else begin
        meta_second <= 1'b0;
        if (!meta_row_last) begin
          meta_row <= meta_down ? meta_row - 7'd1 : meta_row + 7'd1;
        end else if (meta_element == META_LAST) begin
          meta_done <= 1'b1;
        end else begin
          meta_element <= meta_element + 4'd1;
          meta_row <= meta_next_down ? 7'd127 : 7'd0;
        end
      end
    end
  end

  // Register the operations for the lanes
  // Every output is low outside the march, so the multiplexer legs and the checkers hold still.
  always_ff @(posedge clk) begin
    if (rst) begin
      test_march <= 1'b0;
      test_access <= 1'b0;
      test_write <= 1'b0;
      test_row <= 8'd0;
      test_data <= 2'b00;
      test_check <= 1'b0;
      test_expect <= 2'b00;
      test_meta_read <= 1'b0;
      test_meta_write <= 1'b0;
      test_meta_row <= 7'd0;
      test_meta_data <= 2'b00;
      test_meta_mask <= 2'b00;
      test_meta_check <= 1'b0;
      test_meta_expect <= 2'b00;
    end else begin
      test_march <= state == MARCH || state == DRAIN;
      test_access <= state == MARCH && !ram_done;
      test_write <= state == MARCH && !ram_done && ram_write;
      test_row <= state == MARCH && !ram_done ? ram_row : 8'd0;
      test_data <= state == MARCH && !ram_done && ram_write ? ram_word : 2'b00;
      test_check <= state == MARCH && !ram_done && !ram_write;
      test_expect <= state == MARCH && !ram_done && !ram_write ? ram_word : 2'b00;
      test_meta_read <= state == MARCH && !meta_done && !meta_write;
      test_meta_write <= state == MARCH && !meta_done && meta_write;
      test_meta_row <= state == MARCH && !meta_done ? meta_row : 7'd0;
      test_meta_data <= state == MARCH && !meta_done && meta_write ? meta_word : 2'b00;
      test_meta_mask <= state == MARCH && !meta_done && meta_write ? meta_mask : 2'b00;
      test_meta_check <= state == MARCH && !meta_done && !meta_write;
      test_meta_expect <= state == MARCH && !meta_done && !meta_write ? meta_word : 2'b00;
    end
  end

  // Follow each operation to its compare
  // The memory reads at the edge after the operation is registered, and the checker registers its compare one
  // edge later.
  always_ff @(posedge clk) begin
    ram_check_element[0] <= ram_element;
    ram_check_row[0] <= ram_row;
    meta_check_element[0] <= meta_element;
    meta_check_row[0] <= meta_row;
    for (int s = 1; s < 3; s++) begin
      ram_check_element[s] <= ram_check_element[s - 1];
      ram_check_row[s] <= ram_check_row[s - 1];
      meta_check_element[s] <= meta_check_element[s - 1];
      meta_check_row[s] <= meta_check_row[s - 1];
    end
  end

  // Pick the lowest failing memory
  always_comb begin
    failing_macro = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (mismatch[m]) begin
        failing_macro = 3'(m);
      end
    end
  end

  assign failing_meta = failing_macro == 3'd3 || failing_macro == 3'd7;

  // Record the failures of the run
  always_ff @(posedge clk) begin
    if (rst || (state == IDLE && start)) begin
      failed <= 8'd0;
      first_failure <= 32'd0;
    end else if (state == MARCH || state == DRAIN) begin
      failed <= failed | mismatch;
      if (!first_failure[31] && mismatch != 8'd0) begin
        first_failure[31] <= 1'b1;
        first_failure[23:20] <= failing_meta ? meta_check_element[2] : ram_check_element[2];
        first_failure[18:16] <= failing_macro;
        first_failure[14:8] <= mismatch_bit[failing_macro];
        first_failure[7:0] <= failing_meta ? {1'b0, meta_check_row[2]} : ram_check_row[2];
      end
    end
  end

endmodule
