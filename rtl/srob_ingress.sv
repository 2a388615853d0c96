// Ingress port of srob: boundary cells, skid buffer, flit framing and slot writes.
module srob_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,       // raw core reset, gates ing_ready at the pin
  input  logic         scan_en,

  // PINS
  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  output logic         ing_ready,

  // BOUNDARY REGISTER
  input  logic         clk_wbr,
  input  logic         wbr_se_in,
  input  logic         wbr_se_out,
  input  logic         wbr_si,
  output logic         wbr_so,

  // CONTROL
  input  logic         active,
  input  logic [8:0]   head,
  input  logic         merge_write,

  // SLOT TABLE
  output logic [6:0]   query_slot,
  input  logic         query_busy,
  input  logic         query_lap,
  output logic         take_valid,
  output logic [6:0]   take_slot,
  output logic         take_lap,
  output logic         fill_valid,
  output logic [6:0]   fill_slot,

  // MACRO WRITES
  output logic         header_wr_en,
  output logic [6:0]   write_slot,
  output logic [127:0] header_wr_data,
  output logic [1:0]   payload_wr_en,
  output logic [255:0] payload_wr_data,

  // EVENTS
  output logic         event_take,
  output logic         event_replay,
  output logic         event_duplicate
);

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_FLIT_0 = 2'd1;
  localparam logic [1:0] PHASE_FLIT_1 = 2'd2;

  // BOUNDARY CELLS
  logic         pin_valid;
  logic [255:0] pin_data;
  logic [256:0] wbr_chain;
  logic         ready_next;
  logic         ready_cell;

  srob_boundary_cell u_wbr_ing_valid (
    .clk (clk_wbr),
    .d   (ing_valid),
    .si  (wbr_si),
    .se  (wbr_se_in),
    .q   (pin_valid)
  );

  assign wbr_chain[0] = pin_valid;

  for (genvar i = 0; i < 256; i++) begin : u_wbr_ing_data
    srob_boundary_cell u_wbr (
      .clk (clk_wbr),
      .d   (ing_data[i]),
      .si  (wbr_chain[i]),
      .se  (wbr_se_in),
      .q   (pin_data[i])
    );
    assign wbr_chain[i + 1] = pin_data[i];
  end

  srob_boundary_cell u_wbr_ing_ready (
    .clk (clk_wbr),
    .d   (ready_next),
    .si  (wbr_chain[256]),
    .se  (wbr_se_out),
    .q   (ready_cell)
  );

  assign ing_ready = ready_cell & rst_pin_n;
  assign wbr_so = ready_cell;

  // TRANSFER
  // The pin register delays the flit by one cycle, so the ready that applied
  // to it is the one shown a cycle earlier.
  logic ready_shown;
  logic ready_seen;
  logic arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready_shown <= ready_next;
      ready_seen <= ready_shown;
    end
  end

  assign arrive = pin_valid & ready_seen;

  // SKID BUFFER
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [255:0] skid_data_0;
  logic [255:0] skid_data_1;
  logic         skid_load_0;
  logic         skid_load_1;
  logic         skid_clk_0;
  logic         skid_clk_1;
  logic         source_valid;
  logic [255:0] source;
  logic         consume;
  logic         push;
  logic         pop;

  assign source_valid = (skid_count != 2'd0) | arrive;
  assign source = (skid_count != 2'd0) ? skid_data_0 : pin_data;

  assign push = arrive & ~((skid_count == 2'd0) & consume);
  assign pop = consume & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  assign skid_load_0 = pop | (push & (skid_count == 2'd0));
  assign skid_load_1 = push & (((skid_count == 2'd1) & ~pop) | ((skid_count == 2'd2) & pop));

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  srob_clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_load_0),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_0)
  );

  srob_clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_load_1),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_1)
  );

  always_ff @(posedge skid_clk_0) begin
    if (pop & (skid_count == 2'd2))
      skid_data_0 <= skid_data_1;
    else
      skid_data_0 <= pin_data;
  end

  always_ff @(posedge skid_clk_1) begin
    skid_data_1 <= pin_data;
  end

  // Two more flits can arrive after a decision to drop ready, one already on
  // the pins and one taken in the cycle the ready register still shows high.
  assign ready_next = active & rst_n & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready_shown));

  // HEADER DECODE
  logic [1:0]  phase;
  logic        kept;
  logic [6:0]  slot;
  logic [8:0]  seq;
  logic [8:0]  distance;
  logic        in_window;
  logic        ahead;
  logic        behind;
  logic        header;
  logic        header_take;
  logic        header_duplicate;
  logic        header_stall;
  logic [39:0] line;
  logic [63:0] byte_enable;

  assign seq = source[56:48];
  assign line = source[45:6];
  assign byte_enable = source[127:64];
  assign distance = seq - head;
  assign in_window = distance < 9'd128;
  assign ahead = (distance >= 9'd128) & (distance < 9'd256);
  assign behind = distance >= 9'd256;
  assign query_slot = seq[6:0];

  assign header = source_valid & (phase == PHASE_HEADER);
  assign header_take = in_window & ~query_busy;
  assign header_duplicate = in_window & query_busy & (query_lap == seq[7]);
  assign header_stall = header & (ahead | (in_window & query_busy & (query_lap != seq[7])));

  assign consume = source_valid & ~merge_write & ~header_stall;

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_HEADER;
      kept <= 1'b0;
    end else if (consume) begin
      case (phase)
        PHASE_HEADER: phase <= PHASE_FLIT_0;
        PHASE_FLIT_0: phase <= PHASE_FLIT_1;
        default:      phase <= PHASE_HEADER;
      endcase
      if (phase == PHASE_HEADER)
        kept <= header_take;
    end
  end

  always_ff @(posedge clk) begin
    if (consume & (phase == PHASE_HEADER))
      slot <= seq[6:0];
  end

  // SLOT WRITES
  assign header_wr_en = consume & (phase == PHASE_HEADER) & header_take;
  assign write_slot = (phase == PHASE_HEADER) ? seq[6:0] : slot;
  assign header_wr_data = {24'd0, byte_enable[63:24], byte_enable[23:0], line};

  assign payload_wr_en[0] = consume & (phase == PHASE_FLIT_0) & kept;
  assign payload_wr_en[1] = fill_valid;
  assign payload_wr_data = source;

  // The last flit carries no header, so the fill is known early in the cycle
  // and the release can take it as ready in the same cycle.
  assign fill_valid = source_valid & ~merge_write & (phase == PHASE_FLIT_1) & kept;
  assign fill_slot = slot;

  assign take_valid = header_wr_en;
  assign take_slot = seq[6:0];
  assign take_lap = seq[7];

  // EVENTS
  assign event_take = header_wr_en;
  assign event_replay = consume & (phase == PHASE_HEADER) & behind;
  assign event_duplicate = consume & (phase == PHASE_HEADER) & header_duplicate;

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !(push & ~pop & (skid_count == 2'd2)));
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive & ~active));

endmodule
