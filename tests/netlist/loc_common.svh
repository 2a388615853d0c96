  // CLOCK PERIODS
  // clk_core at +core_period_ns in the launch and capture, clk_axi divided from it, tck at
  // +tck_period_ns and the shift at +shift_period_ns. The waits with the clocks stopped around the
  // capture are tenths of the shift period (settle_ns), as the STIL file makes them shift cycles.
  `include "clock_periods.svh"

  real core_period_ns = clock_period_ns("core_period_ns");
  real axi_period_ns = axi_period_ns_divided(core_period_ns);
  real tck_period_ns = clock_period_ns("tck_period_ns");
  real shift_period_ns = clock_period_ns("shift_period_ns");
  real shift_strobe = shift_strobe_ns(shift_period_ns);
  real settle_ns = shift_period_ns / 10.0;

  // The outputs after the launch are read this long before the capture edge, at any period.
  localparam real LAUNCH_STROBE_NS = 0.050;

  initial begin
    if (clock_low_ns(core_period_ns) <= LAUNCH_STROBE_NS) begin
      $fatal(1, "CLOCK MISS +core_period_ns=%0.3f: the outputs are read %0.3f ns before the capture edge, so the low phase must be longer",
             core_period_ns, LAUNCH_STROBE_NS);
    end
  end

  // WRAPPER MODES
  localparam logic [3:0] WIR_ACCESS = 4'b0010;
  localparam int MODES = 2;
  localparam logic [2:0] MODE_CODE [MODES] = '{3'b011, 3'b010};
  localparam string MODE_NAME [MODES] = '{"WP_INTEST", "WP_EXTEST"};

  // PINS
  // Every functional input is driven with pattern data in capture, and every functional
  // output is compared. TAP and scan pins are left out.
  localparam int INPUT_BITS = 372;
  localparam int OUTPUT_BITS = 707;

  task automatic drive_inputs(input logic [INPUT_BITS-1:0] value);
    {ing_valid, ing_data, egr_credit, dev_inv_credit, dev_ack_valid, dev_ack_tag, dev_ntc_valid,
     dev_ntc_evict, dev_ntc_way, dev_ntc_addr, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata,
     axi_wstrb, axi_bready, axi_arvalid, axi_araddr, axi_rready} = value;
  endtask

  function automatic logic [OUTPUT_BITS-1:0] outputs();
    return {ing_ready, egr_valid, egr_addr, egr_be, egr_data, egr_active, dev_inv_valid, dev_inv_addr,
            dev_inv_tag, dev_ack_ready, dev_ntc_credit, axi_awready, axi_wready, axi_bvalid, axi_bresp,
            axi_arready, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  localparam int OUTPUT_PORTS = 19;
  localparam string OUTPUT_NAME [OUTPUT_PORTS] = '{"ing_ready", "egr_valid", "egr_addr", "egr_be", "egr_data",
    "egr_active", "dev_inv_valid", "dev_inv_addr", "dev_inv_tag", "dev_ack_ready", "dev_ntc_credit",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rdata", "axi_rresp"};
  localparam int OUTPUT_WIDTH [OUTPUT_PORTS] = '{1, 1, 40, 64, 512, 1, 1, 40, 4, 1, 1, 1, 1, 1, 2, 1, 1, 32, 2};

  // Port and bit of one bit of the output vector
  function automatic string output_name(input int index);
    int low;
    low = 0;
    for (int port = OUTPUT_PORTS - 1; port >= 0; port--) begin
      if (index < low + OUTPUT_WIDTH[port]) begin
        return (OUTPUT_WIDTH[port] == 1) ? OUTPUT_NAME[port] : $sformatf("%s[%0d]", OUTPUT_NAME[port], index - low);
      end
      low += OUTPUT_WIDTH[port];
    end
    return "?";
  endfunction

  function automatic bit pin_widths_agree();
    int total;
    total = 0;
    foreach (OUTPUT_WIDTH[port]) begin
      total += OUTPUT_WIDTH[port];
    end
    return $bits(outputs()) == OUTPUT_BITS && total == OUTPUT_BITS
      && $bits({ing_valid, ing_data, egr_credit, dev_inv_credit, dev_ack_valid, dev_ack_tag, dev_ntc_valid,
                dev_ntc_evict, dev_ntc_way, dev_ntc_addr, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata,
                axi_wstrb, axi_bready, axi_arvalid, axi_araddr, axi_rready}) == INPUT_BITS;
  endfunction

  // TCK
  // tck runs only while the TAP is driven, and stops low.
  bit tck_running = 1'b0;

  always begin
    #(tck ? clock_high_ns(tck_period_ns) : clock_low_ns(tck_period_ns));
    if (tck_running || tck) begin
      tck = !tck;
    end
  end

  // From TAP reset to the wrapper instruction, read back through a second WIR scan
  task automatic select_wrapper(input logic [2:0] code, output logic [2:0] read_back);
    logic [31:0] unused;
    logic [31:0] captured;
    // The flops on tck reset on the falling edge of trst_n, which needs a high level first.
    trst_n = 1'b1;
    #(tck_period_ns / 2);
    trst_n = 1'b0;
    #(tck_period_ns * 1.5);
    trst_n = 1'b1;
    // tck starts half a period after the reset is released. Started at once, its first rising
    // edge could fall on the release itself, and on the layout's delays the reset then reaches
    // some of the TAP's state flops after that edge and splits the state.
    #(tck_period_ns / 2);
    tck_running = 1'b1;
    tap_idle(2);
    tap_instruction(WIR_ACCESS);
    tap_data(3, {29'd0, code}, unused);
    tap_data(3, {29'd0, code}, captured);
    tap_idle(2);
    tck_running = 1'b0;
    wait (tck === 1'b0);
    read_back = captured[2:0];
  endtask

  // SHIFT
  // One cycle of both functional clocks at the shift period (10 ns, 100 MHz). It starts with the
  // clocks low, sets scan_in at once and reads scan_out 1 ns before the rising edge.
  realtime shift_edge;

  task automatic shift_cycle(input logic [15:0] data_in, output logic [15:0] data_out);
    scan_in = data_in;
    #(shift_strobe);
    data_out = scan_out;
    #(SHIFT_STROBE_NS);
    shift_edge = $realtime;
    clk_core = 1'b1;
    clk_axi = 1'b1;
    #(clock_high_ns(shift_period_ns));
    clk_core = 1'b0;
    clk_axi = 1'b0;
  endtask

  // LAUNCH AND CAPTURE
  // Two clk_core edges one core period apart (1.111 ns at 900 MHz, 1.000 ns at 1 GHz). clk_axi
  // rises with the capture edge, as its edges meet those of clk_core at the pins, and stays high
  // for half of its period. The outputs are read LAUNCH_STROBE_NS before the capture edge and
  // again two tenths of the shift period (2 ns) after clk_axi falls.
  realtime launch_edge;
  realtime capture_edge;

  task automatic launch_capture(output logic [OUTPUT_BITS-1:0] after_launch,
                                output logic [OUTPUT_BITS-1:0] after_capture);
    launch_edge = $realtime;
    clk_core = 1'b1;
    #(clock_high_ns(core_period_ns));
    clk_core = 1'b0;
    #(clock_low_ns(core_period_ns) - LAUNCH_STROBE_NS);
    after_launch = outputs();
    #(LAUNCH_STROBE_NS);
    capture_edge = $realtime;
    clk_core = 1'b1;
    clk_axi = 1'b1;
    #(clock_high_ns(core_period_ns));
    clk_core = 1'b0;
    #(clock_high_ns(axi_period_ns) - clock_high_ns(core_period_ns));
    clk_axi = 1'b0;
    #(2 * settle_ns);
    after_capture = outputs();
    if (longint'((capture_edge - launch_edge) * 1000.0) != longint'(core_period_ns * 1000.0)) begin
      $fatal(1, "CLOCK MISS launch at %0.3f ns and capture at %0.3f ns are not %0.3f ns apart", launch_edge,
             capture_edge, core_period_ns);
    end
  endtask

  // MACRO CONTENTS
  // Both runs write the same words into every macro and its read register before the launch,
  // keyed by pattern, macro number and address (256 for the read register).
  function automatic logic [63:0] macro_word(input int pattern, input int macro, input int address);
    logic [63:0] word;
    word = {32'(pattern * 977 + macro * 131 + 7), 32'(address) * 32'h9e3779b1};
    word ^= word >> 33;
    word *= 64'hff51afd7ed558ccd;
    word ^= word >> 33;
    word *= 64'hc4ceb9fe1a85ec53;
    word ^= word >> 33;
    return word;
  endfunction
