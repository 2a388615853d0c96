// Pending-invalidation table with merge-or-allocate and commit scheduling.
module srob_pending_table #(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // R4 DECISION
  input  logic        decide_valid,
  input  logic [39:0] decide_line,
  input  logic [63:0] decide_be,
  input  logic [6:0]  decide_slot,
  input  logic        lookup_hit,
  input  logic        lookup_way,
  output logic        decide_merge,
  output logic        decide_alloc,
  output logic [3:0]  decide_index,

  // COMMIT
  input  logic [2:0]  merge_busy,
  input  logic [11:0] merge_busy_index,
  output logic        commit_waiting,
  output logic        commit_grant,
  output logic [3:0]  commit_index,
  input  logic        entry_free,
  input  logic [3:0]  entry_free_index,

  // ENTRY VIEW FOR R5
  input  logic [3:0]  view_index,
  output logic [6:0]  view_slot,
  output logic [39:0] view_line,
  output logic [63:0] view_be,

  // INVALIDATIONS AND ACKNOWLEDGES
  output logic        inv_request,
  output logic [3:0]  inv_tag,
  output logic [39:0] inv_line,
  input  logic        inv_take,
  input  logic        ack_valid,
  input  logic [3:0]  ack_tag,

  // FILTER CLEARS
  output logic        clear_request,
  output logic [3:0]  clear_tag,
  output logic [39:0] clear_line,
  output logic        clear_way,
  input  logic        clear_take,
  input  logic        clear_done,
  input  logic [3:0]  clear_done_tag,

  // ALLOCATE WAIT
  input  logic [39:0] alloc_line,
  output logic        alloc_conflict,

  // STATUS
  output logic [4:0]  table_count,
  output logic        event_ack,
  output logic        error_ack
);

  localparam int N = PENDING_ENTRIES;

  // ENTRY STATE
  logic [N-1:0] valid;
  logic [N-1:0] granted;      // commit read granted, no longer matches
  logic [N-1:0] sent;         // invalidation sent
  logic [N-1:0] acked;
  logic [N-1:0] clear_wait;   // filter clear not yet started
  logic [N-1:0] cleared;      // filter clear written
  logic [39:0]  line [N];
  logic [6:0]   slot [N];
  logic         way [N];
  logic [63:0]  be [N];

  // R4 COMPARE
  logic [N-1:0] match;
  logic [N-1:0] alloc_match;
  logic [3:0]   match_index;
  logic [3:0]   free_index;

  for (genvar i = 0; i < N; i++) begin : g_compare
    assign match[i] = valid[i] & ~granted[i] & (line[i] == decide_line);
    assign alloc_match[i] = valid[i] & (line[i] == alloc_line);
  end

  always_comb begin
    match_index = 4'd0;
    for (int i = 0; i < N; i++) begin
      if (match[i])
        match_index = match_index | 4'(i);
    end
  end

  always_comb begin
    free_index = 4'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid[i])
        free_index = 4'(i);
    end
  end

  assign decide_merge = decide_valid & (|match);
  assign decide_alloc = decide_valid & ~(|match) & lookup_hit;
  assign decide_index = (|match) ? match_index : free_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_conflict <= 1'b1;
    else
      alloc_conflict <= |alloc_match;
  end

  // COMMIT SELECT
  // The grant falls in a cycle with no store at R4 and no merge of the entry
  // in R5 to R7, so the commit read follows every merge write of the entry.
  logic [N-1:0] candidate;
  logic         merge_in_flight;

  assign candidate = valid & acked & cleared & ~granted;
  assign commit_waiting = |candidate;

  always_comb begin
    commit_index = 4'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (candidate[i])
        commit_index = 4'(i);
    end
  end

  assign merge_in_flight = (merge_busy[0] & (merge_busy_index[3:0] == commit_index))
                         | (merge_busy[1] & (merge_busy_index[7:4] == commit_index))
                         | (merge_busy[2] & (merge_busy_index[11:8] == commit_index));
  assign commit_grant = commit_waiting & ~decide_valid & ~merge_in_flight;

  // INVALIDATION SELECT
  logic [N-1:0] inv_candidate;

  assign inv_candidate = valid & ~sent;
  assign inv_request = |inv_candidate;

  always_comb begin
    inv_tag = 4'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (inv_candidate[i])
        inv_tag = 4'(i);
    end
  end

  assign inv_line = line[inv_tag];

  // CLEAR SELECT
  logic [N-1:0] clear_candidate;

  assign clear_candidate = valid & clear_wait;
  assign clear_request = |clear_candidate;

  always_comb begin
    clear_tag = 4'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (clear_candidate[i])
        clear_tag = 4'(i);
    end
  end

  assign clear_line = line[clear_tag];
  assign clear_way = way[clear_tag];

  // ACKNOWLEDGES
  logic [15:0] waiting;
  logic        ack_expected;

  assign waiting = 16'(valid & sent & ~acked);
  assign ack_expected = waiting[ack_tag];
  assign event_ack = ack_valid & ack_expected;
  assign error_ack = ack_valid & ~ack_expected;

  // ENTRY FLAGS
  logic alloc_now;
  logic alloc_last;    // the count follows an allocation by a cycle

  assign alloc_now = decide_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_last <= 1'b0;
    else
      alloc_last <= alloc_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      granted <= '0;
      sent <= '0;
      acked <= '0;
      clear_wait <= '0;
      cleared <= '0;
      table_count <= '0;
    end else begin
      // A freed entry returns to all flags low, so an allocation sets only two.
      if (entry_free) begin
        valid[entry_free_index] <= 1'b0;
        granted[entry_free_index] <= 1'b0;
        sent[entry_free_index] <= 1'b0;
        acked[entry_free_index] <= 1'b0;
        cleared[entry_free_index] <= 1'b0;
      end
      if (alloc_now) begin
        valid[free_index] <= 1'b1;
        clear_wait[free_index] <= 1'b1;
      end
      if (inv_take)
        sent[inv_tag] <= 1'b1;
      if (event_ack)
        acked[ack_tag] <= 1'b1;
      if (clear_take)
        clear_wait[clear_tag] <= 1'b0;
      if (clear_done)
        cleared[clear_done_tag] <= 1'b1;
      if (commit_grant)
        granted[commit_index] <= 1'b1;
      table_count <= table_count + {4'd0, alloc_last} - {4'd0, entry_free};
    end
  end

  // ENTRY DATA
  // Line, slot and way are written once per allocation, the byte enables at
  // allocation and at every merge, so each has its own clock gate.
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic fields_enable;
    logic be_enable;
    logic fields_clk;
    logic be_clk;

    assign fields_enable = alloc_now & (free_index == 4'(i));
    assign be_enable = fields_enable | (decide_merge & match[i]);

    srob_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_enable),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    srob_clock_gate u_be_gate (
      .clk         (clk),
      .enable      (be_enable),
      .test_enable (scan_en),
      .gated_clk   (be_clk)
    );

    logic [39:0] entry_line;
    logic [6:0]  entry_slot;
    logic        entry_way;
    logic [63:0] entry_be;

    always_ff @(posedge fields_clk) begin
      entry_line <= decide_line;
      entry_slot <= decide_slot;
      entry_way <= lookup_way;
    end

    always_ff @(posedge be_clk) begin
      entry_be <= (match[i] ? entry_be : 64'd0) | decide_be;
    end

    assign line[i] = entry_line;
    assign slot[i] = entry_slot;
    assign way[i] = entry_way;
    assign be[i] = entry_be;
  end

  // ENTRY VIEW
  assign view_slot = slot[view_index];
  assign view_line = line[view_index];
  assign view_be = be[view_index];

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(match));
  assert property (@(posedge clk) disable iff (!rst_n) decide_alloc |-> !valid[free_index]);
  assert property (@(posedge clk) disable iff (!rst_n) entry_free |-> (valid[entry_free_index] & granted[entry_free_index]));
  assert property (@(posedge clk) disable iff (!rst_n) decide_alloc |-> !(sent[free_index] | acked[free_index] | cleared[free_index] | granted[free_index] | clear_wait[free_index]));

endmodule
