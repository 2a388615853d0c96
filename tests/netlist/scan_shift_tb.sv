// Scan shift through every chain of the srob netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int HEADER_BITS = 8;
  localparam int MARGIN = 16;   // cycles past the longest chain in each flush

  `include "srob_ports.svh"

  srob dut (.*);

  // SHIFT CLOCKS
  // Both functional clocks run at the shift period of +shift_period_ns (10 ns) with rising edges
  // together. scan_out is read 1 ns before the rising edge, as the STIL file strobes it.
  `include "clock_periods.svh"

  real shift_period_ns = clock_period_ns("shift_period_ns");
  real strobe_ns = shift_strobe_ns(shift_period_ns);

  always begin
    #(clock_low_ns(shift_period_ns));
    clk_core = 1'b1;
    clk_axi = 1'b1;
    #(clock_high_ns(shift_period_ns));
    clk_core = 1'b0;
    clk_axi = 1'b0;
  end

  // CHAIN LIST
  int listed_length [CHAINS];
  int listed_cells [CHAINS];
  bit listed [CHAINS];
  int misses = 0;

  task automatic miss(input string text);
    misses++;
    $display("SCAN MISS %s", text);
  endtask

  task automatic read_chain_list(input string path);
    int handle;
    int chain;
    int port_in;
    int port_out;
    int length;
    string line;
    chain = -1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] length %d", chain, port_in, port_out, length) == 4) begin
        if (chain < 0 || chain >= CHAINS || port_in != chain || port_out != chain) begin
          $fatal(1, "chain list line not understood: %s", line);
        end
        listed[chain] = 1;
        listed_length[chain] = length;
      end else if (line.len() > 2 && line.substr(0, 1) == "  ") begin
        if (chain < 0) begin
          $fatal(1, "chain list names a cell before any chain: %s", line);
        end
        // Lockup latches are listed between the flops but hold no bit.
        if (!has_text(line, "lockup latch")) begin
          listed_cells[chain]++;
        end
      end else if (line != "\n") begin
        $fatal(1, "chain list line not understood: %s", line);
      end
    end
    $fclose(handle);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $fatal(1, "the chain list has no chain %0d", k);
      end
      if (listed_cells[k] != listed_length[k]) begin
        miss($sformatf("chain %0d: the list gives length %0d but names %0d flops", k, listed_length[k], listed_cells[k]));
      end
    end
  endtask

  function automatic bit has_text(input string line, input string text);
    for (int i = 0; i + text.len() <= line.len(); i++) begin
      if (line.substr(i, i + text.len() - 1) == text) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // PATTERN
  // Each chain first gets its own number as a header, then 0011 repeated.
  // The second flush is the complement of the first and is shifted out in
  // full. The header makes a chain swapped with another show.
  int flush_length;

  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [HEADER_BITS-1:0] header;
    int position;
    logic value;
    header = {3'b101, chain[4:0]};
    position = cycle % flush_length;
    if (position < HEADER_BITS) begin
      value = header[HEADER_BITS - 1 - position];
    end else begin
      value = ((position - HEADER_BITS) % 4) >= 2;
    end
    return (cycle >= flush_length) ? !value : value;
  endfunction

  // SHIFT
  logic observed [CHAINS][MAX_CYCLES];

  initial begin
    string chain_path;
    int longest;
    int cycles;
    int total_flops;

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    read_chain_list(chain_path);
    longest = 0;
    total_flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (listed_length[k] > longest) ? listed_length[k] : longest;
      total_flops += listed_length[k];
    end
    flush_length = longest + MARGIN;
    cycles = 2 * flush_length + longest;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops are longer than this bench allows", longest);
    end
    $display("chain list %s: %0d chains, %0d flops, longest %0d", chain_path, CHAINS, total_flops, longest);

    // The TAP stays in reset so that the wrapper instruction is WS_BYPASS.
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    trst_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;

    // scan_out is read 1 ns before the rising edge, and scan_in changes on the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(k, cycle);
      end
      #(strobe_ns);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k];
      end
    end

    // CHECK EACH CHAIN
    // The flops start unknown, so the first known bit at scan_out gives the
    // measured length. The inversion of a chain is learned from that bit and
    // must hold for every later bit of both flushes.
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      int length;
      logic inverted;
      int checked;
      int wrong;
      int first_wrong;
      measured = -1;
      for (int cycle = 0; cycle < cycles && measured < 0; cycle++) begin
        if (!$isunknown(observed[k][cycle])) begin
          measured = cycle;
        end
      end
      if (measured < 0) begin
        miss($sformatf("chain %0d: scan_out[%0d] stayed unknown for %0d cycles", k, k, cycles));
        continue;
      end
      if (measured != listed_length[k]) begin
        miss($sformatf("chain %0d: %0d flops measured, %0d in the chain list", k, measured, listed_length[k]));
      end
      length = listed_length[k];
      inverted = observed[k][length] ^ pattern_bit(k, 0);
      checked = 0;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        checked++;
        if (observed[k][cycle] !== (pattern_bit(k, cycle - length) ^ inverted)) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle - length;
          end
        end
      end
      if ($isunknown(inverted)) begin
        miss($sformatf("chain %0d: unknown at scan_out[%0d] after %0d cycles", k, k, length));
      end else if (wrong > 0) begin
        miss($sformatf("chain %0d: %0d of %0d bits differ, first at shifted bit %0d", k, wrong, checked, first_wrong));
      end else begin
        $display("chain %2d: %0d flops, %s, %0d bits checked", k, length, inverted ? "inverting" : "not inverting", checked);
      end
    end

    if (misses > 0) begin
      $fatal(1, "scan shift: %0d misses", misses);
    end
    $display("scan shift: %0d chains of %0d flops passed both flushes", CHAINS, total_flops);
    $finish;
  end

endmodule
