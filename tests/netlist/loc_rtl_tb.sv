// Expected responses of the launch-on-capture run, taken from the RTL with its registers set by name.
`timescale 1ns/1ps

module loc_rtl_tb;

  import loc_chains_pkg::*;

  `include "srob_ports.svh"

  srob dut (.*);

  `include "tap_tasks.svh"
  `include "loc_common.svh"

  logic state [CHAINS][LONGEST];     // read and written by loc_rtl_access
  logic loaded [CHAINS][LONGEST];

  task automatic fill_macros(input int pattern);
    for (int address = 0; address < 128; address++) begin
      dut.u_payload_ram_0.u_macro.mem[address] = macro_word(pattern, 0, address);
      dut.u_payload_ram_1.u_macro.mem[address] = macro_word(pattern, 1, address);
      dut.u_payload_ram_2.u_macro.mem[address] = macro_word(pattern, 2, address);
      dut.u_payload_ram_3.u_macro.mem[address] = macro_word(pattern, 3, address);
      dut.u_payload_ram_4.u_macro.mem[address] = macro_word(pattern, 4, address);
      dut.u_payload_ram_5.u_macro.mem[address] = macro_word(pattern, 5, address);
      dut.u_payload_ram_6.u_macro.mem[address] = macro_word(pattern, 6, address);
      dut.u_payload_ram_7.u_macro.mem[address] = macro_word(pattern, 7, address);
      dut.u_header_ram_0.u_macro.mem[address] = macro_word(pattern, 8, address);
      dut.u_header_ram_1.u_macro.mem[address] = macro_word(pattern, 9, address);
    end
    for (int address = 0; address < 256; address++) begin
      dut.u_filter_ram_0.u_macro.mem[address] = macro_word(pattern, 10, address);
      dut.u_filter_ram_1.u_macro.mem[address] = macro_word(pattern, 11, address);
      dut.u_filter_ram_2.u_macro.mem[address] = macro_word(pattern, 12, address);
      dut.u_filter_ram_3.u_macro.mem[address] = macro_word(pattern, 13, address);
    end
    dut.u_payload_ram_0.u_macro.rdata_out = macro_word(pattern, 0, 256);
    dut.u_payload_ram_1.u_macro.rdata_out = macro_word(pattern, 1, 256);
    dut.u_payload_ram_2.u_macro.rdata_out = macro_word(pattern, 2, 256);
    dut.u_payload_ram_3.u_macro.rdata_out = macro_word(pattern, 3, 256);
    dut.u_payload_ram_4.u_macro.rdata_out = macro_word(pattern, 4, 256);
    dut.u_payload_ram_5.u_macro.rdata_out = macro_word(pattern, 5, 256);
    dut.u_payload_ram_6.u_macro.rdata_out = macro_word(pattern, 6, 256);
    dut.u_payload_ram_7.u_macro.rdata_out = macro_word(pattern, 7, 256);
    dut.u_header_ram_0.u_macro.rdata_out = macro_word(pattern, 8, 256);
    dut.u_header_ram_1.u_macro.rdata_out = macro_word(pattern, 9, 256);
    dut.u_filter_ram_0.u_macro.rd_out = macro_word(pattern, 10, 256);
    dut.u_filter_ram_1.u_macro.rd_out = macro_word(pattern, 11, 256);
    dut.u_filter_ram_2.u_macro.rd_out = macro_word(pattern, 12, 256);
    dut.u_filter_ram_3.u_macro.rd_out = macro_word(pattern, 13, 256);
  endtask

  function automatic string chain_text(input int chain, input bit from_state);
    string text;
    text = "";
    for (int position = 0; position < LENGTH[chain]; position++) begin
      text = {text, (from_state ? state[chain][position] : loaded[chain][position]) ? "1" : "0"};
    end
    return text;
  endfunction

  initial begin
    string path;
    int count;
    int seed;
    int handle;
    int longest_segment;
    int unknown;
    logic [2:0] read_back;
    logic [15:0] data;
    logic [15:0] unused;
    logic [INPUT_BITS-1:0] inputs;
    logic [15:0] capture_scan_in;
    logic [OUTPUT_BITS-1:0] after_launch;
    logic [OUTPUT_BITS-1:0] after_capture;

    if (!$value$plusargs("patterns=%s", path)) begin
      $fatal(1, "no pattern file given (+patterns=FILE)");
    end
    if (!$value$plusargs("count=%d", count) || count < 1) begin
      $fatal(1, "no pattern count given (+count=N)");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      $fatal(1, "no seed given (+seed=N)");
    end
    if (!pin_widths_agree()) begin
      $fatal(1, "the pin lists of loc_common.svh do not match the ports");
    end
    process::self().srandom(seed);
    handle = $fopen(path, "w");
    if (handle == 0) begin
      $fatal(1, "cannot write %s", path);
    end
    $fdisplay(handle, "loc patterns seed %0d count %0d flops %0d", seed, count, FLOPS);
    longest_segment = 0;
    foreach (SEGMENT[chain]) begin
      longest_segment = (SEGMENT[chain] > longest_segment) ? SEGMENT[chain] : longest_segment;
    end

    // The design's invariants hold only for reachable states, and a pattern loads random ones.
    $assertoff(0, dut);

    // SCAN MODE
    // The reset pins are low for five cycles and then held high, as in the capture mode.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (5) shift_cycle(16'h0000, unused);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    for (int mode = 0; mode < MODES; mode++) begin
      select_wrapper(MODE_CODE[mode], read_back);
      if (read_back !== MODE_CODE[mode]) begin
        $fatal(1, "LOC MISS the WIR reads back %b after %s", read_back, MODE_NAME[mode]);
      end
      $fdisplay(handle, "mode %s", MODE_NAME[mode]);

      for (int pattern = 0; pattern < count; pattern++) begin
        int index;
        index = mode * count + pattern;

        // PATTERN
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            loaded[chain][position] = $urandom_range(1, 0);
          end
        end

        // Preset registers hold all ones in odd patterns, and all ones less one in every fourth.
        if (pattern % 2 == 1) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < LENGTH[chain]; position++) begin
              if (PRESET[chain][position] != 0) begin
                loaded[chain][position] = !(PRESET[chain][position] == 2 && pattern % 4 == 3);
              end
            end
          end
        end
        for (int bit_index = 0; bit_index < INPUT_BITS; bit_index++) begin
          inputs[bit_index] = $urandom_range(1, 0);
        end
        capture_scan_in = $urandom_range(16'hffff, 0);

        // LOAD
        // The boundary segments are shifted in through their own RTL links. The registers
        // move on during that shift, so they are written by name afterwards.
        for (int cycle = 0; cycle < longest_segment; cycle++) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            int position;
            position = longest_segment - 1 - cycle;
            data[chain] = (position < SEGMENT[chain]) ? loaded[chain][position] : 1'b0;
          end
          shift_cycle(data, unused);
        end
        // The same waits as in the netlist run, in tenths of the shift period
        #(settle_ns);
        scan_en = 1'b0;
        #(settle_ns);
        drive_inputs(inputs);
        scan_in = capture_scan_in;
        state = loaded;
        loc_rtl_access.deposit();
        fill_macros(index);
        #(settle_ns / 10);
        loc_rtl_access.sample();
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            if (state[chain][position] !== loaded[chain][position]) begin
              $fatal(1, "LOC MISS RTL load of chain %0d bit %0d %s: holds %b, the pattern gives %b",
                     chain, position, NAME[chain][position], state[chain][position], loaded[chain][position]);
            end
          end
        end

        // LAUNCH AND CAPTURE
        #(3 * settle_ns - settle_ns / 10);
        launch_capture(after_launch, after_capture);
        loc_rtl_access.sample();
        unknown = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            if ($isunknown(state[chain][position])) begin
              unknown++;
              if (unknown <= 10) begin
                $display("LOC MISS RTL %s pattern %0d: chain %0d bit %0d %s is unknown after capture",
                         MODE_NAME[mode], pattern, chain, position, NAME[chain][position]);
              end
            end
          end
        end
        for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
          if ($isunknown(after_launch[bit_index]) || $isunknown(after_capture[bit_index])) begin
            unknown++;
            if (unknown <= 10) begin
              $display("LOC MISS RTL %s pattern %0d: output %s is unknown", MODE_NAME[mode], pattern,
                       output_name(bit_index));
            end
          end
        end
        if (unknown > 0) begin
          $fatal(1, "LOC MISS RTL %s pattern %0d: %0d unknown bits", MODE_NAME[mode], pattern, unknown);
        end

        // RECORD
        $fdisplay(handle, "pattern %0d", pattern);
        $fdisplay(handle, "inputs %h", inputs);
        $fdisplay(handle, "scan_in %h", capture_scan_in);
        for (int chain = 0; chain < CHAINS; chain++) begin
          $fdisplay(handle, "load %0d %s", chain, chain_text(chain, 1'b0));
        end
        $fdisplay(handle, "launch %h", after_launch);
        $fdisplay(handle, "capture %h", after_capture);
        for (int chain = 0; chain < CHAINS; chain++) begin
          $fdisplay(handle, "expect %0d %s", chain, chain_text(chain, 1'b1));
        end
        #(settle_ns);
        scan_en = 1'b1;
      end
    end

    $fdisplay(handle, "end");
    $fclose(handle);
    $display("loc rtl: %0d modes of %0d patterns, %0d flops each, written to %s", MODES, count, FLOPS, path);
    $finish;
  end

endmodule
