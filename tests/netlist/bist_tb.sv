// Memory BIST of the srob netlist, started and read through the TAP.
`timescale 1ns/1ps

module bist_tb;

  localparam int MACROS = 14;
  localparam logic [3:0] MBIST_CTRL = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;
  localparam int POLL_LIMIT = 200;   // status reads of 0.5 us

  `include "srob_ports.svh"

  srob dut (.*);

  // CLOCKS
  // clk_core at 900 MHz, clk_axi divided from it, tck at 50 MHz
  always begin
    #0.556 clk_core = 1'b1;
    clk_axi = !clk_axi;
    #0.555 clk_core = 1'b0;
  end

  always #10 tck = !tck;

  `include "tap_tasks.svh"

  string macro_name [MACROS] = '{"u_payload_ram_0", "u_payload_ram_1", "u_payload_ram_2", "u_payload_ram_3",
                                 "u_payload_ram_4", "u_payload_ram_5", "u_payload_ram_6", "u_payload_ram_7",
                                 "u_header_ram_0", "u_header_ram_1",
                                 "u_filter_ram_0", "u_filter_ram_1", "u_filter_ram_2", "u_filter_ram_3"};

  longint core_cycles = 0;
  always @(posedge clk_core) core_cycles++;

  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    longint started;
    int polls;
    int misses;

    // RESETS
    // The block must be idle, so the run starts after the filter clear.
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    while (egr_active !== 1'b1) begin
      @(negedge clk_core);
      if (core_cycles > 2000) begin
        $fatal(1, "BIST MISS egr_active did not rise after the core reset");
      end
    end

    // START
    // run = 1 and the write-mask pass enabled
    tap_idle(2);
    tap_instruction(MBIST_CTRL);
    tap_data(2, 32'b11, unused);
    started = core_cycles;
    $display("MBIST_CTRL written with run and mask pass at core cycle %0d", started);

    // POLL
    tap_instruction(MBIST_STATUS);
    polls = 0;
    do begin
      tap_data(16, 32'h0, status);
      polls++;
      if ($isunknown(status[15:0])) begin
        $fatal(1, "BIST MISS MBIST_STATUS read %b", status[15:0]);
      end
    end while (!status[0] && polls < POLL_LIMIT);
    if (!status[0]) begin
      $fatal(1, "BIST MISS done not seen in %0d reads of MBIST_STATUS", polls);
    end
    $display("done seen after %0d reads, %0d core cycles after the start", polls, core_cycles - started);

    // Bits of one read can be a tck cycle apart, so the result is read again.
    tap_data(16, 32'h0, status);
    $display("MBIST_STATUS %04h", status[15:0]);

    misses = 0;
    if (status[0] !== 1'b1) begin
      $display("BIST MISS done fell on the second read");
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

    // Hand the macros back to the function.
    tap_instruction(MBIST_CTRL);
    tap_data(2, 32'b00, unused);

    if (misses > 0) begin
      $fatal(1, "memory BIST: %0d misses", misses);
    end
    $display("memory BIST: all %0d macros passed March C- and the write-mask pass", MACROS);
    $finish;
  end

endmodule
