// Scan capture with stored patterns
`timescale 1ns / 1ps

module scan_capture_tb;

  // Port positions and counts of the netlist under test, written beside the vectors
  `include "scan_capture_ports.svh"

  localparam real PERIOD = 10.0;
  localparam real STROBE = 4.0;

  logic                    clk = 1'b0;
  logic [INPUT_COUNT-1:0]  port_in;
  wire  [OUTPUT_COUNT-1:0] port_out;
  wire  [CELL_COUNT-1:0]   cell_value;

  // Netlist instance and the scan cell outputs, by hierarchical name
  `include "scan_capture_dut.svh"

  int     mismatch_limit = 1000;
  int     mismatches_shown = 0;
  longint unload_compared = 0;
  longint unload_wrong = 0;
  longint output_compared = 0;
  longint output_wrong = 0;
  longint cells_compared = 0;
  longint cells_wrong = 0;
  int     loads = 0;
  int     captures = 0;

  function automatic logic level(byte code);
    case (code)
      "0": return 1'b0;
      "1": return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  function automatic bit differs(byte code, logic value);
    return code != "X" && value !== level(code);
  endfunction

  function automatic bit show_mismatch();
    mismatches_shown++;
    return mismatches_shown <= mismatch_limit;
  endfunction

  task automatic fail(string reason);
    $display("scan_capture_tb: FAIL %s", reason);
    $fatal(1, "scan capture: %s", reason);
  endtask

  // Pulse clk after the strobe, ending low
  task automatic pulse();
    #(PERIOD / 2 - STROBE);
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
  endtask

  // Shift one cycle, loading one pattern and unloading the one before
  task automatic shift(int load_pattern, int unload_pattern, int step, string bits, string expected);
    if (bits.len() != CHAIN_COUNT || expected.len() != CHAIN_COUNT) begin
      fail($sformatf("shift line of pattern %0d step %0d has the wrong width", load_pattern, step));
    end
    if (step == 0) begin
      for (int index = 0; index < INPUT_COUNT; index++) begin
        if (SHIFT_HIGH[index]) port_in[index] = 1'b1;
        else if (!SCAN_PORT[index]) port_in[index] = 1'bx;
      end
    end
    port_in[SCAN_EN_BIT] = 1'b1;
    port_in[SCAN_MODE_BIT] = 1'b1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      port_in[SCAN_IN_BIT[chain]] = level(bits[chain]);
    end
    #(STROBE);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (expected[chain] == "X") continue;
      unload_compared++;
      if (differs(expected[chain], port_out[SCAN_OUT_BIT[chain]])) begin
        unload_wrong++;
        if (show_mismatch()) begin
          $display("scan_capture_tb: mismatch unload pattern %0d chain %0d step %0d expected %s got %b",
                   unload_pattern, chain, step, expected.substr(chain, chain), port_out[SCAN_OUT_BIT[chain]]);
        end
      end
    end
    pulse();
  endtask

  // Check the cell values right after a load, by name, because a chain map with its cells out of order
  // can still shift the same bits (a reversed chain of odd length does)
  task automatic check_load(int pattern, string values);
    if (values.len() != CELL_COUNT) begin
      fail($sformatf("load line of pattern %0d has %0d cells, not %0d", pattern, values.len(), CELL_COUNT));
    end
    loads++;
    for (int index = 0; index < CELL_COUNT; index++) begin
      if (values[index] == "X") continue;
      cells_compared++;
      if (differs(values[index], cell_value[index])) begin
        cells_wrong++;
        if (show_mismatch()) begin
          $display("scan_capture_tb: mismatch load pattern %0d cell %0d expected %s got %b",
                   pattern, index, values.substr(index, index), cell_value[index]);
        end
      end
    end
  endtask

  // Apply the inputs with scan_en low, strobe the outputs and pulse clk once
  task automatic capture(int pattern, string inputs, string outputs);
    if (inputs.len() != INPUT_COUNT || outputs.len() != OUTPUT_COUNT) begin
      fail($sformatf("capture line of pattern %0d has the wrong width", pattern));
    end
    captures++;
    for (int index = 0; index < INPUT_COUNT; index++) begin
      port_in[index] = level(inputs[index]);
    end
    #(STROBE);
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (outputs[index] == "X") continue;
      output_compared++;
      if (differs(outputs[index], port_out[index])) begin
        output_wrong++;
        if (show_mismatch()) begin
          $display("scan_capture_tb: mismatch output pattern %0d port %0d expected %s got %b",
                   pattern, index, outputs.substr(index, index), port_out[index]);
        end
      end
    end
    pulse();
  endtask

  initial begin
    string path;
    string kind;
    string first;
    string second;
    int    vectors;
    int    load_pattern;
    int    unload_pattern;
    int    step;
    int    fields;
    bit    ended;
    longint wrong;

    $display("scan_capture_tb: start");
    if (!$value$plusargs("vectors=%s", path)) begin
      fail("no +vectors= file");
    end
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      fail($sformatf("cannot open %s", path));
    end

    // Data inputs are unknown while shifting, so the shift must not depend on them
    port_in = 'x;
    port_in[SCAN_MODE_BIT] = 1'b1;
    port_in[SCAN_EN_BIT] = 1'b1;

    // Follow the vector file line by line
    ended = 0;
    while (!ended && $fscanf(vectors, "%s", kind) == 1) begin
      case (kind)
        "S": begin
          fields = $fscanf(vectors, "%d %d %d %s %s", load_pattern, unload_pattern, step, first, second);
          if (fields != 5) fail("unreadable shift line");
          if (step == 0) begin
            $display("scan_capture_tb: shift in pattern %0d, out pattern %0d at %0d ns", load_pattern,
                     unload_pattern, $time);
          end
          shift(load_pattern, unload_pattern, step, first, second);
        end
        "L": begin
          fields = $fscanf(vectors, "%d %s", load_pattern, first);
          if (fields != 2) fail("unreadable load line");
          check_load(load_pattern, first);
        end
        "C": begin
          fields = $fscanf(vectors, "%d %s %s", load_pattern, first, second);
          if (fields != 3) fail("unreadable capture line");
          capture(load_pattern, first, second);
        end
        "E": ended = 1;
        default: fail($sformatf("unknown vector line '%s'", kind));
      endcase
    end
    $fclose(vectors);
    if (!ended) begin
      fail("the vector file ends before its end line");
    end

    // Judge the run
    wrong = unload_wrong + output_wrong + cells_wrong;
    $write("scan_capture_tb: done %0d loads, %0d captures, unload bits %0d compared %0d wrong, ", loads, captures,
           unload_compared, unload_wrong);
    $display("output bits %0d compared %0d wrong, cells after load %0d compared %0d wrong", output_compared,
             output_wrong, cells_compared, cells_wrong);
    if (wrong != 0) begin
      $display("scan_capture_tb: FAIL %0d mismatches", wrong);
      $error("scan capture mismatches");
    end else if (unload_compared == 0 || cells_compared == 0) begin
      $display("scan_capture_tb: FAIL nothing compared");
      $error("scan capture compared nothing");
    end else begin
      $display("scan_capture_tb: PASS");
    end
    $finish;
  end

endmodule
