// Launch-on-capture run of the srob netlist against responses taken from the RTL.
`timescale 1ns/1ps

module loc_netlist_tb;

  import loc_chains_pkg::*;

  localparam int SHOWN = 20;        // misses printed, all are counted
  localparam int FLUSH_MARGIN = 16;

  `include "srob_ports.svh"

  srob dut (.*);

  `include "tap_tasks.svh"
  `include "loc_common.svh"

  logic stored [CHAINS][LONGEST];     // written by loc_netlist_access
  logic polarity [CHAINS][LONGEST];   // flop value after a flush with scan_in low
  logic [CHAINS-1:0] through;         // scan_out after that flush

  task automatic fill_macros(input int pattern);
    for (int address = 0; address < 128; address++) begin
      dut.\u_payload_ram_0.u_macro .mem[address] = macro_word(pattern, 0, address);
      dut.\u_payload_ram_1.u_macro .mem[address] = macro_word(pattern, 1, address);
      dut.\u_payload_ram_2.u_macro .mem[address] = macro_word(pattern, 2, address);
      dut.\u_payload_ram_3.u_macro .mem[address] = macro_word(pattern, 3, address);
      dut.\u_payload_ram_4.u_macro .mem[address] = macro_word(pattern, 4, address);
      dut.\u_payload_ram_5.u_macro .mem[address] = macro_word(pattern, 5, address);
      dut.\u_payload_ram_6.u_macro .mem[address] = macro_word(pattern, 6, address);
      dut.\u_payload_ram_7.u_macro .mem[address] = macro_word(pattern, 7, address);
      dut.\u_header_ram_0.u_macro .mem[address] = macro_word(pattern, 8, address);
      dut.\u_header_ram_1.u_macro .mem[address] = macro_word(pattern, 9, address);
    end
    for (int address = 0; address < 256; address++) begin
      dut.\u_filter_ram_0.u_macro .mem[address] = macro_word(pattern, 10, address);
      dut.\u_filter_ram_1.u_macro .mem[address] = macro_word(pattern, 11, address);
      dut.\u_filter_ram_2.u_macro .mem[address] = macro_word(pattern, 12, address);
      dut.\u_filter_ram_3.u_macro .mem[address] = macro_word(pattern, 13, address);
    end
    dut.\u_payload_ram_0.u_macro .rdata_out = macro_word(pattern, 0, 256);
    dut.\u_payload_ram_1.u_macro .rdata_out = macro_word(pattern, 1, 256);
    dut.\u_payload_ram_2.u_macro .rdata_out = macro_word(pattern, 2, 256);
    dut.\u_payload_ram_3.u_macro .rdata_out = macro_word(pattern, 3, 256);
    dut.\u_payload_ram_4.u_macro .rdata_out = macro_word(pattern, 4, 256);
    dut.\u_payload_ram_5.u_macro .rdata_out = macro_word(pattern, 5, 256);
    dut.\u_payload_ram_6.u_macro .rdata_out = macro_word(pattern, 6, 256);
    dut.\u_payload_ram_7.u_macro .rdata_out = macro_word(pattern, 7, 256);
    dut.\u_header_ram_0.u_macro .rdata_out = macro_word(pattern, 8, 256);
    dut.\u_header_ram_1.u_macro .rdata_out = macro_word(pattern, 9, 256);
    dut.\u_filter_ram_0.u_macro .rd_out = macro_word(pattern, 10, 256);
    dut.\u_filter_ram_1.u_macro .rd_out = macro_word(pattern, 11, 256);
    dut.\u_filter_ram_2.u_macro .rd_out = macro_word(pattern, 12, 256);
    dut.\u_filter_ram_3.u_macro .rd_out = macro_word(pattern, 13, 256);
  endtask

  // PATTERN FILE
  int handle;
  int line_number = 0;
  string pattern_path;

  function automatic string next_line();
    string line;
    do begin
      if ($feof(handle) || !$fgets(line, handle)) begin
        $fatal(1, "%s ends early after line %0d", pattern_path, line_number);
      end
      line_number++;
    end while (line == "\n");
    return line;
  endfunction

  function automatic void misread(input string what, input string line);
    $fatal(1, "%s line %0d: %s expected, read %s", pattern_path, line_number, what, line);
  endfunction

  // One chain's bits, position 0 first
  task automatic read_bits(input string word, input int chain, output logic bits [LONGEST]);
    string line;
    string text;
    int listed;
    line = next_line();
    if ($sscanf(line, {word, " %d %s"}, listed, text) != 2 || listed != chain) begin
      misread($sformatf("%s %0d", word, chain), line);
    end
    if (text.len() != LENGTH[chain]) begin
      $fatal(1, "%s line %0d: %0d bits for chain %0d of %0d flops", pattern_path, line_number, text.len(),
             chain, LENGTH[chain]);
    end
    for (int position = 0; position < LONGEST; position++) begin
      bits[position] = (position < LENGTH[chain]) ? (text[position] == "1") : 1'b0;
    end
  endtask

  // COUNTS
  int misses = 0;
  int shown = 0;
  int compared [MODES][CHAINS];
  int differ [MODES][CHAINS];
  int pins_compared [MODES];
  int pins_differ [MODES];
  int load_differ = 0;

  function automatic void miss(input string text);
    misses++;
    if (shown < SHOWN) begin
      shown++;
      $display("LOC MISS %s", text);
    end
  endfunction

  task automatic compare_pins(input int mode, input int pattern, input string moment,
                              input logic [OUTPUT_BITS-1:0] wanted, input logic [OUTPUT_BITS-1:0] seen);
    for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
      pins_compared[mode]++;
      if (seen[bit_index] !== wanted[bit_index]) begin
        pins_differ[mode]++;
        miss($sformatf("%s pattern %0d: output %s after %s expected %b, seen %b", MODE_NAME[mode], pattern,
                       output_name(bit_index), moment, wanted[bit_index], seen[bit_index]));
      end
    end
  endtask

  initial begin
    string line;
    string mode_name;
    int count;
    int seed;
    int flops;
    int listed;
    logic [2:0] read_back;
    logic [15:0] data;
    logic [15:0] seen;
    logic load [CHAINS][LONGEST];
    logic expected [CHAINS][LONGEST];
    logic next_expected [CHAINS][LONGEST];
    logic [INPUT_BITS-1:0] inputs;
    logic [15:0] capture_scan_in;
    logic [OUTPUT_BITS-1:0] wanted_launch;
    logic [OUTPUT_BITS-1:0] wanted_capture;
    logic [OUTPUT_BITS-1:0] after_launch;
    logic [OUTPUT_BITS-1:0] after_capture;
    int total_flop_bits;
    int total_pin_bits;
    string delays;
    realtime arrival;

    if (!$value$plusargs("patterns=%s", pattern_path)) begin
      $fatal(1, "no pattern file given (+patterns=FILE)");
    end
    if (!$value$plusargs("delays=%s", delays) || !(delays inside {"none", "layout"})) begin
      $fatal(1, "give +delays=none or +delays=layout");
    end
    if (!pin_widths_agree()) begin
      $fatal(1, "the pin lists of loc_common.svh do not match the ports");
    end
    handle = $fopen(pattern_path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", pattern_path);
    end
    line = next_line();
    if ($sscanf(line, "loc patterns seed %d count %d flops %d", seed, count, flops) != 3) begin
      misread("the header", line);
    end
    if (flops != FLOPS) begin
      $fatal(1, "%s was made for %0d flops, the chain list holds %0d", pattern_path, flops, FLOPS);
    end
    $display("patterns %s: seed %0d, %0d patterns in each of %0d modes", pattern_path, seed, count, MODES);

    // SCAN MODE
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (5) shift_cycle(16'h0000, seen);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    // CHAIN POLARITY
    // The scan flops have only QN, so the value that reaches a flop from scan_in may be inverted.
    // A flush with scan_in low leaves each flop at its own inversion, read from the cell, and
    // scan_out at the inversion of the whole chain. Only the shift path is read this way.
    for (int cycle = 0; cycle < LONGEST + FLUSH_MARGIN; cycle++) begin
      shift_cycle(16'h0000, seen);
    end
    #(settle_ns);
    through = scan_out;
    loc_netlist_access.read_stored();
    polarity = stored;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      inverted = 0;
      if ($isunknown(through[chain])) begin
        $fatal(1, "LOC MISS scan_out[%0d] is unknown after the flush", chain);
      end
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if ($isunknown(polarity[chain][position])) begin
          $fatal(1, "LOC MISS chain %0d bit %0d %s is unknown after the flush", chain, position,
                 NAME[chain][position]);
        end
        inverted += polarity[chain][position];
      end
      $display("chain %2d: %0d flops, %0d of them inverted from scan_in, scan_out %s", chain, LENGTH[chain],
               inverted, through[chain] ? "inverted" : "not inverted");
    end

    // DELAYS
    // The clock reaches a flop at once in a run without delays, and late with the layout's.
    arrival = loc_netlist_access.probe_rise - shift_edge;
    $display("clocks: clk_core %0.3f ns, clk_axi %0.3f ns, tck %0.3f ns, shift %0.3f ns; launch to capture %0.3f ns",
             core_period_ns, axi_period_ns, tck_period_ns, shift_period_ns, core_period_ns);
    $display("delays: %s, clock at %s %0.1f ps after the pin", delays, loc_netlist_access.PROBE, arrival * 1000.0);
    if (delays == "layout" && !(arrival > 0.0)) begin
      $fatal(1, "LOC MISS the layout's delays were asked for, but the clock reaches %s with none",
             loc_netlist_access.PROBE);
    end
    if (delays == "none" && arrival != 0.0) begin
      $fatal(1, "LOC MISS a run without delays sees the clock reach %s late", loc_netlist_access.PROBE);
    end

    for (int mode = 0; mode < MODES; mode++) begin
      line = next_line();
      if ($sscanf(line, "mode %s", mode_name) != 1 || mode_name != MODE_NAME[mode]) begin
        misread({"mode ", MODE_NAME[mode]}, line);
      end
      select_wrapper(MODE_CODE[mode], read_back);
      if (read_back !== MODE_CODE[mode]) begin
        $fatal(1, "LOC MISS the WIR reads back %b after %s", read_back, MODE_NAME[mode]);
      end

      // Each pass loads pattern p and unloads the response to pattern p - 1. The last pass
      // loads zeros.
      for (int pattern = 0; pattern <= count; pattern++) begin
        if (pattern < count) begin
          line = next_line();
          if ($sscanf(line, "pattern %d", listed) != 1 || listed != pattern) begin
            misread($sformatf("pattern %0d", pattern), line);
          end
          line = next_line();
          if ($sscanf(line, "inputs %h", inputs) != 1) begin
            misread("inputs", line);
          end
          line = next_line();
          if ($sscanf(line, "scan_in %h", capture_scan_in) != 1) begin
            misread("scan_in", line);
          end
          for (int chain = 0; chain < CHAINS; chain++) begin
            read_bits("load", chain, load[chain]);
          end
          line = next_line();
          if ($sscanf(line, "launch %h", wanted_launch) != 1) begin
            misread("launch", line);
          end
          line = next_line();
          if ($sscanf(line, "capture %h", wanted_capture) != 1) begin
            misread("capture", line);
          end
          for (int chain = 0; chain < CHAINS; chain++) begin
            read_bits("expect", chain, next_expected[chain]);
          end
        end

        // SHIFT
        // The bit shifted in at cycle c ends at position LONGEST - 1 - c. The bit at scan_out
        // in cycle c of chain k comes from position LENGTH[k] - 1 - c.
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            int position;
            position = LONGEST - 1 - cycle;
            data[chain] = (pattern < count && position < LENGTH[chain]) ?
                          load[chain][position] ^ polarity[chain][position] : 1'b0;
          end
          shift_cycle(data, seen);
          if (pattern == 0) begin
            continue;
          end
          for (int chain = 0; chain < CHAINS; chain++) begin
            int position;
            logic unloaded;
            position = LENGTH[chain] - 1 - cycle;
            if (position < 0) begin
              continue;
            end
            unloaded = seen[chain] ^ through[chain] ^ polarity[chain][position];
            compared[mode][chain]++;
            if (unloaded !== expected[chain][position]) begin
              differ[mode][chain]++;
              miss($sformatf("%s pattern %0d: chain %0d bit %0d %s expected %b, unloaded %b", MODE_NAME[mode],
                             pattern - 1, chain, position, NAME[chain][position], expected[chain][position],
                             unloaded));
            end
          end
        end
        if (pattern == count) begin
          break;
        end

        // LOAD CHECK
        // Read from the cells, so that a shift fault shows as such and not as a capture miss
        #(settle_ns);
        loc_netlist_access.read_stored();
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            if (stored[chain][position] !== load[chain][position]) begin
              load_differ++;
              miss($sformatf("%s pattern %0d: load of chain %0d bit %0d %s wanted %b, holds %b", MODE_NAME[mode],
                             pattern, chain, position, NAME[chain][position], load[chain][position],
                             stored[chain][position]));
            end
          end
        end

        // LAUNCH AND CAPTURE
        // The launch comes one shift period after the last shift edge: the clocks fall after
        // five tenths of it, the load is checked and scan_en falls one tenth later, the inputs
        // change after another tenth, and the launch follows three tenths after them.
        scan_en = 1'b0;
        #(settle_ns);
        drive_inputs(inputs);
        scan_in = capture_scan_in;
        fill_macros(mode * count + pattern);
        #(3 * settle_ns);
        launch_capture(after_launch, after_capture);
        compare_pins(mode, pattern, "launch", wanted_launch, after_launch);
        compare_pins(mode, pattern, "capture", wanted_capture, after_capture);
        expected = next_expected;
        #(settle_ns);
        scan_en = 1'b1;
      end
    end
    line = next_line();
    if (line != "end\n") begin
      misread("end", line);
    end
    $fclose(handle);

    // REPORT
    total_flop_bits = 0;
    total_pin_bits = 0;
    for (int mode = 0; mode < MODES; mode++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%s chain %2d: %0d bits compared, %0d differ", MODE_NAME[mode], chain, compared[mode][chain],
                 differ[mode][chain]);
        total_flop_bits += compared[mode][chain];
      end
      $display("%s outputs: %0d bits compared, %0d differ", MODE_NAME[mode], pins_compared[mode],
               pins_differ[mode]);
      total_pin_bits += pins_compared[mode];
    end
    if (total_flop_bits != MODES * count * FLOPS) begin
      $fatal(1, "LOC MISS %0d flop bits compared, %0d expected", total_flop_bits, MODES * count * FLOPS);
    end
    if (load_differ > 0) begin
      $display("LOC MISS %0d loaded bits differ from the pattern", load_differ);
    end
    if (misses > 0) begin
      $fatal(1, "launch on capture: %0d misses", misses);
    end
    $display("launch on capture: %0d modes, %0d patterns, %0d flop bits and %0d output bits compared, all equal",
             MODES, MODES * count, total_flop_bits, total_pin_bits);
    $finish;
  end

endmodule
