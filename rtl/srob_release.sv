// Release pipeline R0 to R7 with egress credit and table entry reservation.
module srob_release #(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,

  // R0
  input  logic         head_ready,
  input  logic [6:0]   head_slot,
  output logic         release_valid,
  input  logic         credit_available,
  output logic         credit_take,
  output logic         credit_return,
  input  logic         alloc_hold,
  input  logic         commit_waiting,
  output logic         header_rd_en,
  output logic [6:0]   header_rd_addr,

  // R1
  input  logic [127:0] header_rd_data,

  // R2 LOOKUP
  output logic         lookup_valid,
  output logic [39:0]  lookup_line,

  // R4 DECISION
  output logic         decide_valid,
  output logic [39:0]  decide_line,
  output logic [63:0]  decide_be,
  output logic [6:0]   decide_slot,
  input  logic         decide_merge,
  input  logic         decide_alloc,
  input  logic [3:0]   decide_index,

  // COMMIT
  input  logic         commit_grant,
  input  logic [3:0]   commit_index,
  output logic [2:0]   merge_busy,        // merge in R5, R6, R7
  output logic [11:0]  merge_busy_index,

  // R5
  output logic [3:0]   view_index,
  input  logic [6:0]   view_slot,
  input  logic [39:0]  view_line,
  input  logic [63:0]  view_be,
  output logic         payload_rd_en,
  output logic [6:0]   payload_rd_addr,

  // R6
  input  logic [511:0] payload_rd_data,
  output logic         egress_load,
  output logic [39:0]  egress_line,
  output logic [63:0]  egress_be,
  output logic         free_valid,
  output logic [6:0]   free_slot,

  // R7
  output logic         merge_write,
  output logic [6:0]   merge_slot,
  output logic [511:0] merge_data,
  output logic [511:0] merge_mask,
  output logic         entry_free,
  output logic [3:0]   entry_free_index,

  // ALLOCATE WAIT
  input  logic [39:0]  alloc_line,
  output logic         alloc_conflict,

  // EVENTS
  output logic         event_release,
  output logic         event_merge,
  output logic         event_pass,
  output logic         event_held,
  output logic         event_commit
);

  // R0 RESERVATION
  // Entries left after the reservations of the stores in R0 to R4, so that
  // R4 never waits for an entry. A pass or merge returns its entry, and a
  // merge its credit, a cycle after R4, which only delays the return.
  logic [4:0] entries_free;
  logic       table_available;
  logic       r4_pass;
  logic       r4_merge;
  logic       r5_returns;

  assign table_available = entries_free != 5'd0;
  assign release_valid = active & head_ready & credit_available & table_available & ~alloc_hold & ~commit_waiting;
  assign credit_take = release_valid;
  assign header_rd_en = release_valid;
  assign header_rd_addr = head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entries_free <= 5'(PENDING_ENTRIES);
    else
      entries_free <= entries_free - {4'd0, release_valid} + {4'd0, r5_returns} + {4'd0, entry_free};
  end

  // R1
  logic       r1_valid;
  logic [6:0] r1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else
      r1_valid <= release_valid;
  end

  always_ff @(posedge clk) begin
    r1_slot <= head_slot;
  end

  // R2 HEADER REGISTER
  logic        r2_valid;
  logic [6:0]  r2_slot;
  logic [39:0] r2_line;
  logic [63:0] r2_be;
  logic [23:0] header_spare_unused;

  assign header_spare_unused = header_rd_data[127:104];

  always_ff @(posedge clk) begin
    if (!rst_n)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    r2_slot <= r1_slot;
    r2_line <= header_rd_data[39:0];
    r2_be <= {header_rd_data[103:64], header_rd_data[63:40]};
  end

  assign lookup_valid = r2_valid;
  assign lookup_line = r2_line;

  // R3 AND R4
  logic        r3_valid;
  logic [6:0]  r3_slot;
  logic [39:0] r3_line;
  logic [63:0] r3_be;
  logic        r4_valid;
  logic [6:0]  r4_slot;
  logic [39:0] r4_line;
  logic [63:0] r4_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_slot <= r2_slot;
    r3_line <= r2_line;
    r3_be <= r2_be;
    r4_slot <= r3_slot;
    r4_line <= r3_line;
    r4_be <= r3_be;
  end

  assign decide_valid = r4_valid;
  assign decide_line = r4_line;
  assign decide_be = r4_be;
  assign decide_slot = r4_slot;

  assign r4_merge = r4_valid & decide_merge;
  assign r4_pass = r4_valid & ~decide_merge & ~decide_alloc;

  // R5 PAYLOAD READ
  logic        r5_valid;
  logic        r5_merge;
  logic        r5_commit;
  logic [6:0]  r5_slot;
  logic [3:0]  r5_index;
  logic [39:0] r5_line;
  logic [63:0] r5_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
      r5_merge <= 1'b0;
      r5_commit <= 1'b0;
    end else begin
      r5_valid <= r4_pass | r4_merge | commit_grant;
      r5_merge <= r4_merge;
      r5_commit <= commit_grant;
    end
  end

  always_ff @(posedge clk) begin
    r5_slot <= r4_slot;
    r5_index <= commit_grant ? commit_index : decide_index;
    r5_line <= r4_line;
    r5_be <= r4_be;
  end

  assign r5_returns = r5_valid & ~r5_commit;
  assign credit_return = r5_merge;

  // A commit reads the slot of its entry, a merge or pass its own slot.
  assign view_index = r5_index;
  assign payload_rd_en = r5_valid;
  assign payload_rd_addr = r5_commit ? view_slot : r5_slot;

  // R6 EGRESS LOAD
  logic        r6_valid;
  logic        r6_merge;
  logic        r6_commit;
  logic [6:0]  r6_slot;
  logic [6:0]  r6_target;
  logic [3:0]  r6_index;
  logic [39:0] r6_line;
  logic [63:0] r6_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
      r6_merge <= 1'b0;
      r6_commit <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
      r6_merge <= r5_valid & r5_merge;
      r6_commit <= r5_valid & r5_commit;
    end
  end

  always_ff @(posedge clk) begin
    r6_slot <= payload_rd_addr;
    r6_target <= view_slot;
    r6_index <= r5_index;
    r6_line <= r5_commit ? view_line : r5_line;
    r6_be <= r5_commit ? view_be : r5_be;
  end

  assign egress_load = r6_valid & ~r6_merge;
  assign egress_line = r6_line;
  assign egress_be = r6_be;
  assign free_valid = r6_valid;
  assign free_slot = r6_slot;

  // MERGE REGISTER
  logic merge_clk;

  srob_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (r6_merge),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= payload_rd_data;
  end

  // R7 MERGE WRITE AND COMMIT
  logic        r7_valid;
  logic        r7_merge;
  logic        r7_commit;
  logic [6:0]  r7_target;
  logic [3:0]  r7_index;
  logic [39:0] r7_line;
  logic [63:0] r7_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r7_valid <= 1'b0;
      r7_merge <= 1'b0;
      r7_commit <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
      r7_merge <= r6_merge;
      r7_commit <= r6_commit;
    end
  end

  always_ff @(posedge clk) begin
    r7_target <= r6_target;
    r7_index <= r6_index;
    r7_line <= r6_line;
    r7_be <= r6_be;
  end

  assign merge_write = r7_merge;
  assign merge_slot = r7_target;

  for (genvar i = 0; i < 64; i++) begin : g_mask
    assign merge_mask[8 * i +: 8] = {8{r7_be[i]}};
  end

  assign entry_free = r7_commit;
  assign entry_free_index = r7_index;

  // COMMIT SPACING
  assign merge_busy = {r7_merge, r6_merge, r5_valid & r5_merge};
  assign merge_busy_index = {r7_index, r6_index, r5_index};

  // ALLOCATE WAIT
  // A store in R1 has no line yet, so it blocks an allocate whatever its line.
  // The result is registered, and the filter allows for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_conflict <= 1'b1;
    else
      alloc_conflict <= r1_valid
                      | (r2_valid & (r2_line == alloc_line))
                      | (r3_valid & (r3_line == alloc_line))
                      | (r4_valid & (r4_line == alloc_line))
                      | (r5_valid & ~r5_commit & (r5_line == alloc_line))
                      | (r6_valid & (r6_line == alloc_line))
                      | (r7_valid & (r7_line == alloc_line));
  end

  // EVENTS
  assign event_release = release_valid;
  assign event_merge = r5_merge;
  assign event_pass = r5_returns & ~r5_merge;
  assign event_held = active & head_ready & ~(credit_available & table_available);
  assign event_commit = r7_commit;

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) commit_grant |-> !r4_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (r4_valid & decide_alloc) |-> !decide_merge);
  assert property (@(posedge clk) disable iff (!rst_n) entries_free <= 5'(PENDING_ENTRIES));

endmodule
