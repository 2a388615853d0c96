// Egress port of srob: line-write boundary cells and the fabric credit counter.
module srob_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,       // raw core reset, gates egr_active at the pin
  input  logic         scan_en,
  input  logic         active,

  // PINS
  output logic         egr_valid,
  output logic [39:0]  egr_addr,
  output logic [63:0]  egr_be,
  output logic [511:0] egr_data,
  input  logic         egr_credit,
  output logic         egr_active,

  // BOUNDARY REGISTER
  input  logic         clk_wbr,
  input  logic         wbr_se_in,
  input  logic         wbr_se_out,
  input  logic         wbr_si,
  output logic         wbr_so,
  output logic         wbr_mid_so,
  input  logic         wbr_mid_si,

  // RELEASE
  input  logic         load,
  input  logic [39:0]  load_line,
  input  logic [63:0]  load_be,
  input  logic [511:0] load_data,
  input  logic         credit_take,
  input  logic         credit_return,
  output logic         credit_available
);

  // LINE REGISTER CLOCK
  // Address, enables and data load only with a write, or when the output
  // cells shift.
  logic line_clk;

  srob_clock_gate u_line_gate (
    .clk         (clk_wbr),
    .enable      (load | wbr_se_out),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // BOUNDARY CELLS
  logic        pin_credit;
  logic        cell_active;
  logic [40:0] addr_chain;
  logic [64:0] be_chain;
  logic [512:0] data_chain;

  srob_boundary_cell u_wbr_egr_credit (
    .clk (clk_wbr),
    .d   (egr_credit),
    .si  (wbr_si),
    .se  (wbr_se_in),
    .q   (pin_credit)
  );

  srob_boundary_cell u_wbr_egr_valid (
    .clk (clk_wbr),
    .d   (load & rst_n),
    .si  (pin_credit),
    .se  (wbr_se_out),
    .q   (egr_valid)
  );

  assign addr_chain[0] = egr_valid;

  for (genvar i = 0; i < 40; i++) begin : u_wbr_egr_addr
    srob_boundary_cell u_wbr (
      .clk (line_clk),
      .d   (load_line[i]),
      .si  (addr_chain[i]),
      .se  (wbr_se_out),
      .q   (egr_addr[i])
    );
    assign addr_chain[i + 1] = egr_addr[i];
  end

  assign be_chain[0] = addr_chain[40];

  for (genvar i = 0; i < 64; i++) begin : u_wbr_egr_be
    srob_boundary_cell u_wbr (
      .clk (line_clk),
      .d   (load_be[i]),
      .si  (be_chain[i]),
      .se  (wbr_se_out),
      .q   (egr_be[i])
    );
    assign be_chain[i + 1] = egr_be[i];
  end

  // The chain is cut after its 310th cell (egr_data[203]) into two scan
  // segments of nearly equal length.
  assign data_chain[0] = be_chain[64];

  for (genvar i = 0; i < 512; i++) begin : u_wbr_egr_data
    logic serial_in;

    if (i == 204) begin : g_cut
      assign serial_in = wbr_mid_si;
    end else begin : g_link
      assign serial_in = data_chain[i];
    end

    srob_boundary_cell u_wbr (
      .clk (line_clk),
      .d   (load_data[i]),
      .si  (serial_in),
      .se  (wbr_se_out),
      .q   (egr_data[i])
    );
    assign data_chain[i + 1] = egr_data[i];
  end

  assign wbr_mid_so = data_chain[204];

  srob_boundary_cell u_wbr_egr_active (
    .clk (clk_wbr),
    .d   (active & rst_n),
    .si  (data_chain[512]),
    .se  (wbr_se_out),
    .q   (cell_active)
  );

  assign egr_active = cell_active & rst_pin_n;
  assign wbr_so = cell_active;

  // CREDIT COUNTER
  // Zero after reset. The fabric returns its depth, 32 at most, once
  // egr_active is high. A credit counts only if egr_active was high at the
  // pin in the cycle the credit was there, which is two cycles back from the
  // core value behind the output cell.
  logic [5:0] credits;
  logic       active_shown;
  logic       active_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_shown <= 1'b0;
      active_seen <= 1'b0;
    end else begin
      active_shown <= active;
      active_seen <= active_shown;
    end
  end

  assign credit_available = credits != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 6'd0;
    else
      credits <= credits + {5'd0, pin_credit & active_seen} + {5'd0, credit_return} - {5'd0, credit_take};
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) credit_take |-> credit_available);
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 6'd32);

endmodule
