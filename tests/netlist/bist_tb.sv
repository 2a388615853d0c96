// Memory BIST of the srob netlist, replayed from the tester's SVF procedure.
`timescale 1ns/1ps

module bist_tb;

  localparam int MACROS = 14;
  localparam int MBIST_STATUS = 4'b0101;

  `include "srob_ports.svh"

  srob dut (.*);

  // CLOCKS
  // clk_core at +core_period_ns (1.111 ns in the 900 MHz releases), clk_axi divided from it, tck at
  // +tck_period_ns
  `include "clock_periods.svh"

  real core_period_ns = clock_period_ns("core_period_ns");
  real axi_period_ns = axi_period_ns_divided(core_period_ns);
  real tck_period_ns = clock_period_ns("tck_period_ns");

  always begin
    #(clock_low_ns(core_period_ns)) clk_core = 1'b1;
    clk_axi = !clk_axi;
    #(clock_high_ns(core_period_ns)) clk_core = 1'b0;
  end

  always #(tck ? clock_high_ns(tck_period_ns) : clock_low_ns(tck_period_ns)) tck = !tck;

  `include "svf_player.svh"

  string macro_name [MACROS] = '{"u_payload_ram_0", "u_payload_ram_1", "u_payload_ram_2", "u_payload_ram_3",
                                 "u_payload_ram_4", "u_payload_ram_5", "u_payload_ram_6", "u_payload_ram_7",
                                 "u_header_ram_0", "u_header_ram_1",
                                 "u_filter_ram_0", "u_filter_ram_1", "u_filter_ram_2", "u_filter_ram_3"};

  longint core_cycles = 0;
  always @(posedge clk_core) core_cycles++;

  // SVF HOOKS
  logic [15:0] status = 'x;
  int          status_reads = 0;

  function automatic string svf_bit_name(input string kind, input int ordinal, input int length, input int ir,
                                         input int bit_index);
    if (kind != "sdr" || ir != MBIST_STATUS || length != 16) begin
      return "";
    end
    if (bit_index == 0) begin
      return "done";
    end
    if (bit_index == 1) begin
      return "fail";
    end
    return $sformatf("macro %0d (%s) failed", bit_index - 2, macro_name[bit_index - 2]);
  endfunction

  task automatic svf_scan_start(input string kind, input int ordinal, input int length, input int ir);
  endtask

  task automatic svf_scan_end(input string kind, input int ordinal, input int length, input int ir,
                              input int source_line);
    if (kind == "sdr" && ir == MBIST_STATUS && length == 16) begin
      for (int i = 0; i < 16; i++) begin
        status[i] = svf_shifted[i];
      end
      status_reads++;
      $display("MBIST_STATUS %04h read at %s line %0d, core cycle %0d", status, svf_file, source_line, core_cycles);
    end
  endtask

  initial begin
    string vectors;
    int misses;

    if (!$value$plusargs("svf=%s", vectors)) begin
      $fatal(1, "no SVF vectors given (+svf=FILE)");
    end

    // RESETS
    // The block must be idle, so the run starts after the filter clear.
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    while (egr_active !== 1'b1) begin
      @(negedge clk_core);
      if (core_cycles > 2000) begin
        $fatal(1, "BIST MISS egr_active did not rise after the core reset");
      end
    end

    // REPLAY
    svf_play(vectors, tck_period_ns);

    // The SVF compares every status bit. The last read is checked here again by macro.
    misses = svf_misses;
    if (status_reads < 2) begin
      $display("BIST MISS MBIST_STATUS was read %0d times, the procedure reads it after done and again", status_reads);
      misses++;
    end
    if (status[0] !== 1'b1) begin
      $display("BIST MISS done is %b in the last read", status[0]);
      misses++;
    end
    for (int i = 0; i < MACROS; i++) begin
      if (status[2 + i] !== 1'b0) begin
        $display("BIST MISS macro %0d (%s) failed", i, macro_name[i]);
        misses++;
      end
    end
    if (status[1] !== |status[15:2]) begin
      $display("BIST MISS fail is %b while the macro flags are %b", status[1], status[15:2]);
      misses++;
    end

    if (misses > 0) begin
      $fatal(1, "memory BIST: %0d misses", misses);
    end
    $display("memory BIST: all %0d macros passed March C- and the write-mask pass", MACROS);
    $finish;
  end

endmodule
