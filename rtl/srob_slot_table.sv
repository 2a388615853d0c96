// Slot states, head pointer and head-ready select of the reorder buffer.
module srob_slot_table (
  input  logic       clk,
  input  logic       rst_n,

  // INGRESS
  input  logic [6:0] query_slot,
  output logic       query_busy,
  output logic       query_lap,
  input  logic       take_valid,
  input  logic [6:0] take_slot,
  input  logic       take_lap,
  input  logic       fill_valid,
  input  logic [6:0] fill_slot,

  // RELEASE
  input  logic       release_valid,
  output logic [8:0] head,
  output logic       head_ready,
  input  logic       free_valid,
  input  logic [6:0] free_slot,

  // STATUS
  output logic [7:0] slot_count
);

  logic [127:0] busy;    // header taken, slot not yet free
  logic [127:0] ready;   // all flits written, not yet released
  logic [127:0] lap;     // seq[7] of the store in the slot
  logic         taken;
  logic [6:0]   taken_slot;
  logic         taken_lap;

  // A taken header marks its slot a cycle later. The next header is at least
  // three flits behind, so no query sees the gap, and no free can meet a slot
  // that no store holds.
  always_ff @(posedge clk) begin
    if (!rst_n)
      taken <= 1'b0;
    else
      taken <= take_valid;
  end

  always_ff @(posedge clk) begin
    taken_slot <= take_slot;
    taken_lap <= take_lap;
  end

  assign query_busy = busy[query_slot];
  assign query_lap = lap[query_slot];

  // HEAD READY
  // head_ready_bit keeps ready[head] in a flop, built from the ready bits of
  // the head and of the slot after it, so that the release decision does not
  // wait for a 128-way select. A last flit written in this cycle counts as
  // ready for the head.
  logic       head_ready_bit;
  logic [6:0] head_after;

  assign head_ready = head_ready_bit | (fill_valid & (fill_slot == head[6:0]));
  assign head_after = head[6:0] + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_ready_bit <= 1'b0;
    else if (release_valid)
      head_ready_bit <= ready[head_after] | (fill_valid & (fill_slot == head_after));
    else
      head_ready_bit <= head_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ready <= '0;
      head <= '0;
      slot_count <= '0;
    end else begin
      if (free_valid)
        busy[free_slot] <= 1'b0;
      if (taken)
        busy[taken_slot] <= 1'b1;
      if (fill_valid)
        ready[fill_slot] <= 1'b1;
      if (release_valid)
        ready[head[6:0]] <= 1'b0;
      if (release_valid)
        head <= head + 9'd1;
      slot_count <= slot_count + {7'd0, taken} - {7'd0, free_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (taken)
      lap[taken_slot] <= taken_lap;
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) take_valid |-> !busy[take_slot] && !(taken && taken_slot == take_slot));
  assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> busy[free_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> head_ready);
  assert property (@(posedge clk) disable iff (!rst_n) head_ready_bit == ready[head[6:0]]);

endmodule
