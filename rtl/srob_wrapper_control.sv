// IEEE 1500 wrapper instruction register, bypass and boundary register control.
module srob_wrapper_control (
  input  logic tck,
  input  logic trst_n,
  input  logic clk_core,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic tdi,
  input  logic tap_reset,
  input  logic capture_dr,
  input  logic shift_dr,
  input  logic update_dr,
  input  logic select_wir,
  input  logic select_wdr,
  output logic wir_tdo,
  output logic wdr_tdo,
  output logic wsi,            // to the head of the boundary register
  input  logic wso,            // from the tail of the boundary register
  output logic clk_wbr,
  output logic wbr_se_in,
  output logic wbr_se_out
);

  // WRAPPER INSTRUCTIONS
  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_EXTEST = 3'b001;
  localparam logic [2:0] WP_EXTEST = 3'b010;
  localparam logic [2:0] WP_INTEST = 3'b011;

  logic [2:0] wir_shift;
  logic [2:0] wir;
  logic       wbr_selected;    // WS_EXTEST: the WDR is the boundary register
  logic       wp_extest;
  logic       wp_intest;
  logic       wby;
  logic       serial_step;
  logic       wsi_hold;
  logic       shift_toggle;
  logic       capture_toggle;
  logic [2:0] synced;
  logic       serial_mode;
  logic       shift_seen;
  logic       capture_seen;
  logic       shift_pulse;
  logic       capture_pulse;
  logic       wbr_clock_enable;
  logic       serial_shift;

  // WIR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wir_shift <= WS_BYPASS;
    end else if (capture_dr && select_wir) begin
      wir_shift <= wir;
    end else if (shift_dr && select_wir) begin
      wir_shift <= {tdi, wir_shift[2:1]};
    end
  end

  // The decoded instruction bits are registered with the WIR, because
  // wbr_selected crosses into clk_core and a decode there could glitch.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wir          <= WS_BYPASS;
      wbr_selected <= 1'b0;
      wp_extest    <= 1'b0;
      wp_intest    <= 1'b0;
    end else if (tap_reset) begin
      wir          <= WS_BYPASS;
      wbr_selected <= 1'b0;
      wp_extest    <= 1'b0;
      wp_intest    <= 1'b0;
    end else if (update_dr && select_wir) begin
      wir          <= wir_shift;
      wbr_selected <= (wir_shift == WS_EXTEST);
      wp_extest    <= (wir_shift == WP_EXTEST);
      wp_intest    <= (wir_shift == WP_INTEST);
    end
  end
  assign wir_tdo      = wir_shift[0];

  // WBY
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wby <= 1'b0;
    end else if (capture_dr && select_wdr) begin
      wby <= 1'b0;
    end else if (shift_dr && select_wdr) begin
      wby <= tdi;
    end
  end

  assign wdr_tdo = wbr_selected ? wso : wby;

  // SERIAL ACCESS, TCK SIDE
  // Every capture or shift of the boundary register toggles a flop here, and
  // tdi is held for the whole tck cycle so that clk_core can sample it late.
  assign serial_step = select_wdr && wbr_selected;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wsi_hold <= 1'b0;
    end else if (shift_dr && serial_step) begin
      wsi_hold <= tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_toggle <= 1'b0;
    end else if (shift_dr && serial_step) begin
      shift_toggle <= !shift_toggle;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      capture_toggle <= 1'b0;
    end else if (capture_dr && serial_step) begin
      capture_toggle <= !capture_toggle;
    end
  end

  assign wsi = wsi_hold;

  // SERIAL ACCESS, CORE SIDE
  srob_sync #(
    .WIDTH (3)
  ) u_step_sync (
    .clk (clk_core),
    .d   ({wbr_selected, capture_toggle, shift_toggle}),
    .q   (synced)
  );

  // These follow the synchronizer without a reset, so that serial access
  // also works while the core domain is held in reset. A core reset would
  // otherwise hold shift_seen low against a high toggle and shift on every
  // cycle.
  always_ff @(posedge clk_core) begin
    serial_mode  <= synced[2];
    shift_seen   <= synced[0];
    capture_seen <= synced[1];
  end

  assign shift_pulse   = serial_mode && (synced[0] != shift_seen);
  assign capture_pulse = serial_mode && (synced[1] != capture_seen);

  // BOUNDARY CELL CLOCK
  // In WS_EXTEST the gate opens for exactly one clk_core cycle per tck shift
  // or capture, so the cells hold their data between tck steps.
  assign wbr_clock_enable = !serial_mode || shift_pulse || capture_pulse || scan_mode;

  srob_clock_gate u_wbr_clock_gate (
    .clk         (clk_core),
    .enable      (wbr_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_wbr)
  );

  // BOUNDARY CELL SCAN ENABLES
  // wp_extest and wp_intest come from the WIR on tck. They only count while
  // scan_mode is high, and tck is then stopped, so they are static there.
  // The serial shift is blocked in scan mode, because the flops behind it sit
  // on the scan chains and hold pattern data there.
  assign serial_shift = shift_pulse && !scan_mode;
  assign wbr_se_in    = scan_en || (scan_mode && wp_intest) || serial_shift;
  assign wbr_se_out   = scan_en || (scan_mode && wp_extest) || serial_shift;

endmodule
