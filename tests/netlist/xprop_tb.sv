// Four-state run of the srob netlist from reset, in which no control output may stay unknown.
`timescale 1ns/1ps

module xprop_tb;

  localparam int CONTROLS = 12;
  localparam int CLEAR_TIMEOUT = 1000;   // core cycles, against 256 for the filter clear

  `include "srob_ports.svh"

  srob dut (.*);

  // CLOCKS
  // clk_core at +core_period_ns and tck at +tck_period_ns. clk_axi is divided from clk_core here,
  // so their rising edges coincide.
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

  `include "tap_tasks.svh"

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {ing_ready, egr_valid, egr_active, dev_inv_valid, dev_ack_ready, dev_ntc_credit,
                                 axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, tdo};
  string control_name [CONTROLS] = '{"tdo", "axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready",
                                     "dev_ntc_credit", "dev_ack_ready", "dev_inv_valid", "egr_active", "egr_valid", "ing_ready"};

  // ID and IDCODE of the release under test
  logic [31:0] id_value;
  logic [31:0] idcode_value;

  bit checking = 0;
  int samples = 0;
  int unknown = 0;
  int misses = 0;

  task automatic miss(input string text);
    misses++;
    $display("X MISS %s", text);
  endtask

  // Outputs are read in the middle of every clk_core cycle once the resets have acted.
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          unknown++;
          if (unknown <= 20) begin
            miss($sformatf("%s is %b at %0.3f ns", control_name[i], control[i], $realtime));
          end
        end
      end
    end
  end

  // AXI ACCESS
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_axi);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do @(posedge clk_axi); while (axi_arready !== 1'b1);
    @(negedge clk_axi);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(negedge clk_axi);
    data = axi_rdata;
    response = axi_rresp;
    @(posedge clk_axi);
    @(negedge clk_axi);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    @(negedge clk_axi);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_taken = 0;
    data_taken = 0;
    while (!address_taken || !data_taken) begin
      @(posedge clk_axi);
      address_taken |= axi_awvalid && axi_awready === 1'b1;
      data_taken |= axi_wvalid && axi_wready === 1'b1;
      @(negedge clk_axi);
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
    end
    while (axi_bvalid !== 1'b1) @(negedge clk_axi);
    response = axi_bresp;
    @(posedge clk_axi);
    @(negedge clk_axi);
    axi_bready = 1'b0;
  endtask

  // CHECKS AFTER A RESET
  task automatic wait_for_clear(input string after);
    int cycles;
    cycles = 0;
    while (egr_active !== 1'b1 && cycles < CLEAR_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (egr_active !== 1'b1) begin
      miss($sformatf("egr_active did not rise within %0d cycles after the %s", CLEAR_TIMEOUT, after));
    end else begin
      $display("egr_active rose %0d core cycles after the %s", cycles, after);
    end
  endtask

  task automatic check_gated_low(input string during);
    if (ing_ready !== 1'b0 || dev_ack_ready !== 1'b0 || dev_ntc_credit !== 1'b0 || egr_active !== 1'b0) begin
      miss($sformatf("ready and credit outputs not low during the %s: ing_ready %b, dev_ack_ready %b, dev_ntc_credit %b, egr_active %b",
                     during, ing_ready, dev_ack_ready, dev_ntc_credit, egr_active));
    end
  endtask

  task automatic check_axi(input string after);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(12'h000, data, response);
    if (data !== id_value || response !== 2'b00) begin
      miss($sformatf("ID read after the %s returned %h with response %b, expected %h", after, data, response, id_value));
    end
    axi_write(12'h004, 32'h0, response);
    if (response !== 2'b00) begin
      miss($sformatf("CONTROL write after the %s returned response %b", after, response));
    end
  endtask

  task automatic check_idcode(input string after);
    logic [31:0] data;
    tap_idle(1);
    tap_data(32, 32'h0, data);
    if (data !== idcode_value) begin
      miss($sformatf("IDCODE after the %s read %h, expected %h", after, data, idcode_value));
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("id=%h", id_value) || !$value$plusargs("idcode=%h", idcode_value)) begin
      $fatal(1, "xprop: give the expected values as +id= and +idcode=");
    end

    // all three resets from power-up, with every flop unknown
    repeat (8) @(negedge clk_core);
    checking = 1;
    repeat (24) @(negedge clk_core);
    check_gated_low("core reset");
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    trst_n = 1'b1;
    wait_for_clear("power-up reset");
    check_axi("power-up reset");
    check_idcode("power-up reset");

    // each reset alone
    @(negedge clk_axi);
    rst_axi_n = 1'b0;
    repeat (8) @(negedge clk_axi);
    rst_axi_n = 1'b1;
    check_axi("AXI reset alone");

    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (16) @(negedge clk_core);
    check_gated_low("core reset alone");
    rst_core_n = 1'b1;
    wait_for_clear("core reset alone");
    repeat (64) @(negedge clk_core);

    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    check_idcode("TAP reset alone");
    check_axi("TAP reset alone");

    if (misses > 0) begin
      $fatal(1, "xprop: %0d misses, %0d unknown control outputs in %0d samples", misses, unknown, samples);
    end
    $display("xprop: %0d control outputs known in all %0d samples after reset", CONTROLS, samples);
    $finish;
  end

endmodule
