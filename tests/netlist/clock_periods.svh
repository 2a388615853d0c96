  // CLOCK PERIODS
  // Every clock period comes from make as a plusarg in ns: +core_period_ns, +axi_period_ns,
  // +tck_period_ns and +shift_period_ns (tests/tests.mk, CORE_PERIOD_NS and the like). A bench
  // reads the periods that it runs when it starts and stops if one is missing: none has a default.
  // A period is a whole number of picoseconds. It is run low first and then high, each phase a
  // whole number of picoseconds, the high one 1 ps shorter where the count is odd: 1.111 ns runs
  // 0.556 ns low and 0.555 ns high.

  function automatic real clock_period_ns(input string name);
    real value;
    string text;
    longint ps;
    if (!$value$plusargs({name, "=%s"}, text) || !$value$plusargs({name, "=%f"}, value)) begin
      $fatal(1, "CLOCK MISS no +%s given: this bench takes the period of that clock in ns from make", name);
    end
    ps = longint'(value * 1000.0);
    if (!(value > 0.0) || ps < 2 || (value * 1000.0 - ps) > 1.0e-6 || (ps - value * 1000.0) > 1.0e-6) begin
      $fatal(1, "CLOCK MISS +%s=%s is not a period of whole picoseconds in ns", name, text);
    end
    return value;
  endfunction

  // clk_axi is made by dividing clk_core by two, with the rising edges together, so its period
  // must be twice that of clk_core.
  function automatic real axi_period_ns_divided(input real core_period_ns);
    real value;
    value = clock_period_ns("axi_period_ns");
    if (longint'(value * 1000.0) != 2 * longint'(core_period_ns * 1000.0)) begin
      $fatal(1, "CLOCK MISS +axi_period_ns=%0.3f: clk_axi is clk_core divided by two, so it must be twice +core_period_ns=%0.3f",
             value, core_period_ns);
    end
    return value;
  endfunction

  // scan_out is read this long before the rising edge of a shift cycle, as the STIL file strobes it
  localparam real SHIFT_STROBE_NS = 1.0;

  // Time from the falling edge of a shift cycle to the strobe of scan_out
  function automatic real shift_strobe_ns(input real period_ns);
    if (clock_low_ns(period_ns) <= SHIFT_STROBE_NS) begin
      $fatal(1, "CLOCK MISS +shift_period_ns=%0.3f: scan_out is read %0.3f ns before the rising edge, so the low phase must be longer",
             period_ns, SHIFT_STROBE_NS);
    end
    return clock_low_ns(period_ns) - SHIFT_STROBE_NS;
  endfunction

  // Low phase, from the falling edge to the rising one, and high phase
  function automatic real clock_low_ns(input real period_ns);
    longint ps;
    ps = longint'(period_ns * 1000.0);
    return (ps - ps / 2) / 1000.0;
  endfunction

  function automatic real clock_high_ns(input real period_ns);
    longint ps;
    ps = longint'(period_ns * 1000.0);
    return (ps / 2) / 1000.0;
  endfunction
