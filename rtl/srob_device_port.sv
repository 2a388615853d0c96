// Device port of srob: invalidations, acknowledges and notices behind boundary cells.
module srob_device_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,       // raw core reset, gates ready and credit at the pins
  input  logic        active,

  // PINS
  output logic        dev_inv_valid,
  output logic [39:0] dev_inv_addr,
  output logic [3:0]  dev_inv_tag,
  input  logic        dev_inv_credit,
  input  logic        dev_ack_valid,
  input  logic [3:0]  dev_ack_tag,
  output logic        dev_ack_ready,
  input  logic        dev_ntc_valid,
  input  logic        dev_ntc_evict,
  input  logic        dev_ntc_way,
  input  logic [39:0] dev_ntc_addr,
  output logic        dev_ntc_credit,

  // BOUNDARY REGISTER
  input  logic        clk_wbr,
  input  logic        wbr_se_in,
  input  logic        wbr_se_out,
  input  logic        wbr_si,
  output logic        wbr_so,

  // PENDING TABLE
  input  logic        inv_request,
  input  logic [3:0]  inv_tag,
  input  logic [39:0] inv_line,
  output logic        inv_take,
  output logic        ack_valid,
  output logic [3:0]  ack_tag,

  // FILTER
  output logic        notice_valid,
  output logic        notice_evict,
  output logic        notice_way,
  output logic [39:0] notice_line,
  input  logic        notice_credit,

  // EVENTS
  output logic        event_invalidate
);

  // INPUT CELLS
  logic        pin_inv_credit;
  logic        pin_ack_valid;
  logic [3:0]  pin_ack_tag;
  logic        pin_ntc_valid;
  logic        pin_ntc_evict;
  logic        pin_ntc_way;
  logic [39:0] pin_ntc_addr;

  srob_boundary_cell u_wbr_dev_inv_credit (
    .clk (clk_wbr),
    .d   (dev_inv_credit),
    .si  (wbr_si),
    .se  (wbr_se_in),
    .q   (pin_inv_credit)
  );

  srob_boundary_cell u_wbr_dev_ack_valid (
    .clk (clk_wbr),
    .d   (dev_ack_valid),
    .si  (pin_inv_credit),
    .se  (wbr_se_in),
    .q   (pin_ack_valid)
  );

  logic [4:0] ack_tag_chain;

  assign ack_tag_chain[0] = pin_ack_valid;

  for (genvar i = 0; i < 4; i++) begin : u_wbr_dev_ack_tag
    srob_boundary_cell u_wbr (
      .clk (clk_wbr),
      .d   (dev_ack_tag[i]),
      .si  (ack_tag_chain[i]),
      .se  (wbr_se_in),
      .q   (pin_ack_tag[i])
    );
    assign ack_tag_chain[i + 1] = pin_ack_tag[i];
  end

  srob_boundary_cell u_wbr_dev_ntc_valid (
    .clk (clk_wbr),
    .d   (dev_ntc_valid),
    .si  (ack_tag_chain[4]),
    .se  (wbr_se_in),
    .q   (pin_ntc_valid)
  );

  srob_boundary_cell u_wbr_dev_ntc_evict (
    .clk (clk_wbr),
    .d   (dev_ntc_evict),
    .si  (pin_ntc_valid),
    .se  (wbr_se_in),
    .q   (pin_ntc_evict)
  );

  srob_boundary_cell u_wbr_dev_ntc_way (
    .clk (clk_wbr),
    .d   (dev_ntc_way),
    .si  (pin_ntc_evict),
    .se  (wbr_se_in),
    .q   (pin_ntc_way)
  );

  logic [40:0] ntc_addr_chain;

  assign ntc_addr_chain[0] = pin_ntc_way;

  for (genvar i = 0; i < 40; i++) begin : u_wbr_dev_ntc_addr
    srob_boundary_cell u_wbr (
      .clk (clk_wbr),
      .d   (dev_ntc_addr[i]),
      .si  (ntc_addr_chain[i]),
      .se  (wbr_se_in),
      .q   (pin_ntc_addr[i])
    );
    assign ntc_addr_chain[i + 1] = pin_ntc_addr[i];
  end

  // OUTPUT CELLS
  logic        inv_valid_next;
  logic        cell_inv_valid;
  logic        cell_ack_ready;
  logic        cell_ntc_credit;
  logic [40:0] inv_addr_chain;
  logic [4:0]  inv_tag_chain;

  srob_boundary_cell u_wbr_dev_inv_valid (
    .clk (clk_wbr),
    .d   (inv_valid_next),
    .si  (ntc_addr_chain[40]),
    .se  (wbr_se_out),
    .q   (cell_inv_valid)
  );

  assign dev_inv_valid = cell_inv_valid;
  assign inv_addr_chain[0] = cell_inv_valid;

  for (genvar i = 0; i < 40; i++) begin : u_wbr_dev_inv_addr
    srob_boundary_cell u_wbr (
      .clk (clk_wbr),
      .d   (inv_line[i]),
      .si  (inv_addr_chain[i]),
      .se  (wbr_se_out),
      .q   (dev_inv_addr[i])
    );
    assign inv_addr_chain[i + 1] = dev_inv_addr[i];
  end

  assign inv_tag_chain[0] = inv_addr_chain[40];

  for (genvar i = 0; i < 4; i++) begin : u_wbr_dev_inv_tag
    srob_boundary_cell u_wbr (
      .clk (clk_wbr),
      .d   (inv_tag[i]),
      .si  (inv_tag_chain[i]),
      .se  (wbr_se_out),
      .q   (dev_inv_tag[i])
    );
    assign inv_tag_chain[i + 1] = dev_inv_tag[i];
  end

  srob_boundary_cell u_wbr_dev_ack_ready (
    .clk (clk_wbr),
    .d   (active & rst_n),
    .si  (inv_tag_chain[4]),
    .se  (wbr_se_out),
    .q   (cell_ack_ready)
  );

  srob_boundary_cell u_wbr_dev_ntc_credit (
    .clk (clk_wbr),
    .d   (notice_credit & rst_n),
    .si  (cell_ack_ready),
    .se  (wbr_se_out),
    .q   (cell_ntc_credit)
  );

  assign dev_ack_ready = cell_ack_ready & rst_pin_n;
  assign dev_ntc_credit = cell_ntc_credit & rst_pin_n;
  assign wbr_so = cell_ntc_credit;

  // ACKNOWLEDGES
  // The pin register delays the acknowledge by one cycle, so the ready that
  // applied to it is the one shown a cycle earlier. Invalidation credits are
  // qualified the same way.
  logic ack_ready_shown;
  logic ack_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready_shown <= 1'b0;
      ack_ready_seen <= 1'b0;
    end else begin
      ack_ready_shown <= active;
      ack_ready_seen <= ack_ready_shown;
    end
  end

  assign ack_valid = pin_ack_valid & ack_ready_seen;
  assign ack_tag = pin_ack_tag;

  // INVALIDATION CREDITS
  logic [4:0] inv_credits;    // the device holds at most 16 outstanding

  assign inv_take = inv_request & (inv_credits != 5'd0);
  assign inv_valid_next = inv_take & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      inv_credits <= 5'd0;
    else
      inv_credits <= inv_credits + {4'd0, pin_inv_credit & ack_ready_seen} - {4'd0, inv_take};
  end

  // NOTICES
  assign notice_valid = pin_ntc_valid & active;
  assign notice_evict = pin_ntc_evict;
  assign notice_way = pin_ntc_way;
  assign notice_line = pin_ntc_addr;

  assign event_invalidate = inv_take;

endmodule
