`timescale 1ns/1ps

module mcast_scan_patterns;

  localparam real SHIFT_PERIOD_NS = 10.0;       // 100 MHz shift and setup cycle
  localparam real SHIFT_STROBE_NS = 4.0;
  localparam real SHIFT_RISE_NS = 5.0;
  localparam real CAPTURE_PERIOD_NS = 0.909;    // launch to capture, 1.1 GHz
  localparam real CAPTURE_RISE_NS = 0.454;
  localparam real WINDOW_OPEN_NS = 0.1;         // transition fault window, after the launch cycle starts
  localparam real WINDOW_CLOSE_NS = 0.8;        // and before the capture cycle ends
  localparam real MEMORY_LAUNCH_PERIOD_NS = 5.455;  // pulse 3 at 5 ns, pulse 4 at 909 ps after it
  localparam real CLOCK_RELEASE_NS = 1.0;       // missed-pulse hold ends this far into the unload, clk low

  int report_limit = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic axi_phase = 1'b0;
  logic scan_en = 1'b0;

  `include "pattern_ports.svh"
  `include "pattern_storage.svh"

  // VERDICT
  int mismatches = 0;
  int masked = 0;
  int storage_errors = 0;
  int reported = 0;
  int patterns_done = 0;

  // +record prints every unloaded bit and strobed output as seen, for hand-made test patterns.
  bit record = 1'b0;
  string seen_unload [CHAINS];
  string seen_outputs;

  function automatic byte character_of(input logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "X";
  endfunction

  function automatic logic bit_of(input byte character);
    return character == "1" ? 1'b1 : character == "0" ? 1'b0 : 1'bx;
  endfunction

  function automatic void mismatch(input string message);
    mismatches++;
    if (reported < report_limit) begin
      reported++;
      $error("%s", message);
    end
  endfunction

  // MACRO CONTENTS
  // The shift writes chain data into the macros, the same in every run. Every word and read
  // register is overwritten after the load, with X or with random data, so that only the words
  // written in the capture agree between two runs.
  string macro_contents = "kept";
  int macro_seed = 1;
  int deposited_words = 0;
  int deposited_registers = 0;
  int deposit_errors = 0;

  function automatic logic [127:0] deposit_value(input int width);
    logic [127:0] value;
    if (macro_contents == "unknown") return 'x;
    value = {$urandom(), $urandom(), $urandom(), $urandom()};
    return width == 128 ? value : value & ((128'd1 << width) - 1);
  endfunction

  `include "pattern_macros.svh"

  // STORAGE WATCH
  // Any change of a non-scan storage element after the setup fails, not only one seen after a capture.
  bit watching = 1'b0;
  string phase_name = "setup";

  always @(storage_value) begin
    if (watching && STORAGE_CHECK) begin
      for (int element = 0; element < STORAGE; element++) begin
        if (storage_value[element] !== storage_constant[element]) begin
          storage_errors++;
          if (storage_errors <= report_limit) begin
            $error("%s: %s changed to %b, setup constant %b", phase_name, storage_name[element],
                   storage_value[element], storage_constant[element]);
          end
        end
      end
    end
  end

  task automatic check_storage(input string where);
    if (!STORAGE_CHECK) return;
    for (int element = 0; element < STORAGE; element++) begin
      if (storage_value[element] !== storage_constant[element]) begin
        storage_errors++;
        if (storage_errors <= report_limit) begin
          $error("%s: %s is %b, setup constant %b", where, storage_name[element],
                 storage_value[element], storage_constant[element]);
        end
      end
    end
  endtask

  // CYCLES
  task automatic setup_cycle(input string values);
    clk = 1'b0;
    rst_n = bit_of(values[0]);
    trst_n = bit_of(values[1]);
    tck = bit_of(values[2]);
    tms = bit_of(values[3]);
    tdi = bit_of(values[4]);
    axi_phase = bit_of(values[5]);
    #(SHIFT_RISE_NS) clk = 1'b1;
    #(SHIFT_PERIOD_NS - SHIFT_RISE_NS);
  endtask

  // scan_out is strobed before the shift edge, and a chain's unload bit k before edge k + 1.
  task automatic shift_cycle(input int cycle, input int unloading, input string scan_bits, input string expect_bits);
    if (record && cycle == 0) begin
      for (int chain = 0; chain < CHAINS; chain++) seen_unload[chain] = "";
    end
    clk = 1'b0;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = bit_of(scan_bits[chain]);
    end

    // A missed capture pulse is held until clk is low again, so that its release makes no edge.
    if (mcast_fault_pkg::clock_window) begin
      #(CLOCK_RELEASE_NS) mcast_fault_pkg::clock_window = 1'b0;
      #(SHIFT_STROBE_NS - CLOCK_RELEASE_NS);
    end else begin
      #(SHIFT_STROBE_NS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      byte expected;
      expected = expect_bits[chain];
      if (record && expected != "-") seen_unload[chain] = {seen_unload[chain], string'(character_of(scan_out[chain]))};
      if (expected == "X") begin
        masked++;
      end else if (expected != "-" && scan_out[chain] !== bit_of(expected)) begin
        mismatch($sformatf("pattern %0d chain %0d index %0d expected %s seen %b",
                           unloading, chain, cycle, string'(expected), scan_out[chain]));
      end
    end
    #(SHIFT_RISE_NS - SHIFT_STROBE_NS) clk = 1'b1;
    #(SHIFT_PERIOD_NS - SHIFT_RISE_NS);
  endtask

  task automatic apply_inputs(input string bits);
    if (bits == "-") return;
    for (int index = 0; index < INPUTS; index++) begin
      input_bits[index] = bit_of(bits[index]);
    end
  endtask

  // Stuck-at: outputs strobed, then one pulse.
  task automatic capture_stuck(input int index, input string phase, input string inputs, input string outputs);
    clk = 1'b0;
    scan_en = 1'b0;
    if (HAS_AXI_PHASE) axi_phase = bit_of(phase[0]);
    apply_inputs(inputs);
    #(SHIFT_STROBE_NS);
    strobe_outputs(index, outputs);
    #(SHIFT_RISE_NS - SHIFT_STROBE_NS) clk = 1'b1;
    #(SHIFT_PERIOD_NS - SHIFT_RISE_NS);
  endtask

  // Transition, launch off capture: one dead cycle with scan_en low, then launch and capture
  // 909 ps apart. axi_phase is set while clk is low, since the axi_clk gate latches it then.
  task automatic capture_transition(input int index, input string phase, input string inputs);
    clk = 1'b0;
    scan_en = 1'b0;
    if (HAS_AXI_PHASE) axi_phase = bit_of(phase[0]);
    apply_inputs(inputs);
    #(SHIFT_PERIOD_NS);
    clk = 1'b0;
    if (HAS_AXI_PHASE) axi_phase = bit_of(phase[0]);
    #(WINDOW_OPEN_NS) mcast_fault_pkg::window = 1'b1;
    #(CAPTURE_RISE_NS - WINDOW_OPEN_NS) clk = 1'b1;
    #(CAPTURE_PERIOD_NS - CAPTURE_RISE_NS);
    clk = 1'b0;
    if (HAS_AXI_PHASE) axi_phase = bit_of(phase[1]);
    #(WINDOW_OPEN_NS) mcast_fault_pkg::clock_window = 1'b1;
    #(CAPTURE_RISE_NS - WINDOW_OPEN_NS) clk = 1'b1;
    #(WINDOW_CLOSE_NS - CAPTURE_RISE_NS) mcast_fault_pkg::window = 1'b0;
    #(CAPTURE_PERIOD_NS - WINDOW_CLOSE_NS);
  endtask

  task automatic strobe_outputs(input int index, input string outputs);
    seen_outputs = "";
    for (int index_out = 0; index_out < OUTPUTS && outputs != "-"; index_out++) begin
      byte expected;
      expected = outputs[index_out];
      if (record) seen_outputs = {seen_outputs, string'(character_of(output_bits[index_out]))};
      if (expected == "X") begin
        masked++;
      end else if (output_bits[index_out] !== bit_of(expected)) begin
        mismatch($sformatf("pattern %0d output %0d expected %s seen %b",
                           index, index_out, string'(expected), output_bits[index_out]));
      end
    end
  endtask

  // Memory, stuck-at: a dead cycle, then four pulses 10 ns apart with outputs strobed before
  // the fourth. Memory transition: the same, with pulse 4 only 909 ps after pulse 3.
  task automatic capture_memory(input int index, input string kind, input string phase, input string inputs,
                                input string outputs);
    bit launch_capture;
    launch_capture = kind == "memory_transition";
    clk = 1'b0;
    scan_en = 1'b0;
    if (HAS_AXI_PHASE) axi_phase = bit_of(phase[0]);
    apply_inputs(inputs);
    #(SHIFT_PERIOD_NS);
    for (int pulse = 0; pulse < 3; pulse++) begin
      clk = 1'b0;
      if (HAS_AXI_PHASE) axi_phase = bit_of(phase[pulse]);
      if (launch_capture && pulse == 2) begin
        #(SHIFT_RISE_NS - (CAPTURE_RISE_NS - WINDOW_OPEN_NS)) mcast_fault_pkg::window = 1'b1;
        #(CAPTURE_RISE_NS - WINDOW_OPEN_NS) clk = 1'b1;
        #(MEMORY_LAUNCH_PERIOD_NS - SHIFT_RISE_NS);
      end else begin
        #(SHIFT_RISE_NS) clk = 1'b1;
        #(SHIFT_PERIOD_NS - SHIFT_RISE_NS);
      end
    end
    clk = 1'b0;
    if (HAS_AXI_PHASE) axi_phase = bit_of(phase[3]);
    if (launch_capture) begin
      #(WINDOW_OPEN_NS) mcast_fault_pkg::clock_window = 1'b1;
      #(CAPTURE_RISE_NS - WINDOW_OPEN_NS) clk = 1'b1;
      #(WINDOW_CLOSE_NS - CAPTURE_RISE_NS) mcast_fault_pkg::window = 1'b0;
      #(CAPTURE_PERIOD_NS - WINDOW_CLOSE_NS);
    end else begin
      #(SHIFT_STROBE_NS);
      strobe_outputs(index, outputs);
      #(SHIFT_RISE_NS - SHIFT_STROBE_NS) clk = 1'b1;
      #(SHIFT_PERIOD_NS - SHIFT_RISE_NS);
    end
  endtask

  function automatic void print_seen(input int unloading);
    if (!record || unloading < 0) return;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SEEN_UNLOAD %0d %0d %s", unloading, chain, seen_unload[chain]);
    end
  endfunction

  // SEQUENCE
  initial begin
    string vector_file;
    string word;
    string first;
    string second;
    string third;
    string fourth;
    string fifth;
    int file;
    int count;
    int index;
    int unloading;
    int cycle;
    int expected_patterns;
    string kind;
    string phase;
    string inputs;
    string outputs;
    bit setup_done;

    record = $test$plusargs("record");
    void'($value$plusargs("macro_contents=%s", macro_contents));
    if ($value$plusargs("macro_seed=%d", macro_seed)) void'($urandom(macro_seed));
    if (macro_contents != "unknown" && macro_contents != "random" && macro_contents != "kept") begin
      $fatal(1, "+macro_contents=%s, give unknown, random or kept", macro_contents);
    end
    void'($value$plusargs("report_limit=%d", report_limit));
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(vector_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", vector_file);

    setup_done = 1'b0;
    expected_patterns = -1;
    unloading = -1;
    cycle = 0;
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "#") begin
        void'($fgets(first, file));
        continue;
      end

      if (word != "setup" && !setup_done) begin
        setup_done = 1'b1;
        $display("setup done after %0d cycles, tck stopped", cycle);
        $display("STORAGE_COUNT = %0d", STORAGE);
        for (int element = 0; element < STORAGE; element++) begin
          $display("STORAGE %s %b", storage_name[element], storage_value[element]);
        end
        check_storage("after the setup");
        watching = 1'b1;
      end

      case (word)
        "setup": begin
          count = $fscanf(file, "%s", first);
          setup_cycle(first);
          cycle++;
        end
        "hold": begin
          watching = 1'b0;
          count = $fscanf(file, "%s", first);
          if (first[0] != "-") rst_n = bit_of(first[0]);
          if (first[1] != "-") trst_n = bit_of(first[1]);
          if (first[2] != "-") tck = bit_of(first[2]);
          if (first[3] != "-") tms = bit_of(first[3]);
          if (first[4] != "-") tdi = bit_of(first[4]);
          #0 watching = 1'b1;
        end
        "pattern": begin
          print_seen(unloading);
          count = $fscanf(file, "%d %s %s %s %s %d", index, kind, phase, inputs, outputs, unloading);
          if (count != 6) $fatal(1, "cannot read the header after pattern %0d", index);
          phase_name = $sformatf("load of pattern %0d", index);
          cycle = 0;
        end
        "flush": begin
          print_seen(unloading);
          count = $fscanf(file, "%d", unloading);
          phase_name = $sformatf("unload of pattern %0d", unloading);
          cycle = 0;
        end
        "shift": begin
          count = $fscanf(file, "%s %s", first, second);
          if (count != 2 || first.len() != CHAINS || second.len() != CHAINS) begin
            $fatal(1, "cannot read shift cycle %0d of pattern %0d", cycle, index);
          end
          shift_cycle(cycle, unloading, first, second);
          cycle++;
        end
        "capture": begin
          phase_name = $sformatf("capture of pattern %0d", index);
          deposit_macros();
          if (kind == "stuck") begin
            capture_stuck(index, phase, inputs, outputs);
            if (record) $display("SEEN_OUTPUTS %0d %s", index, seen_outputs);
          end else if (kind == "transition") begin
            capture_transition(index, phase, inputs);
          end else if (kind == "memory" || kind == "memory_transition") begin
            capture_memory(index, kind, phase, inputs, outputs);
            if (record && kind == "memory") $display("SEEN_OUTPUTS %0d %s", index, seen_outputs);
          end else begin
            $fatal(1, "pattern %0d has the unknown kind %s", index, kind);
          end
          check_storage(phase_name);
          patterns_done++;
          if (patterns_done % 500 == 0) begin
            $display("%0d patterns, %0d mismatches, %0d masked", patterns_done, mismatches, masked);
          end
        end
        "end": begin
          print_seen(unloading);
          count = $fscanf(file, "%d", expected_patterns);
          break;
        end
        default: $fatal(1, "cannot read vector word '%s'", word);
      endcase
    end
    $fclose(file);

    if (expected_patterns < 0) $fatal(1, "%s has no end line", vector_file);
    if (expected_patterns != patterns_done) begin
      $error("%0d patterns run, the vectors hold %0d", patterns_done, expected_patterns);
    end
    $display("%0d mismatches, %0d masked bits, %0d storage changes", mismatches, masked, storage_errors);
    $display("%0d macro words and %0d read registers deposited (%s), %0d words read back different",
             deposited_words, deposited_registers, macro_contents, deposit_errors);
    $display("PATTERN_SHARD %s patterns %0d mismatches %0d masked %0d storage %0d deposited %0d",
             mismatches == 0 && storage_errors == 0 && deposit_errors == 0 && expected_patterns == patterns_done
             ? "PASS" : "FAIL", patterns_done, mismatches, masked, storage_errors, deposited_words);
    $finish;
  end

endmodule
