// Snoop filter slice: lookups, notice and clear updates, clear after reset.
module srob_filter (
  input  logic         clk,
  input  logic         rst_n,
  output logic         active,

  // LOOKUP IN R2, RESULT IN R4
  input  logic         lookup_valid,
  input  logic [39:0]  lookup_line,
  output logic         lookup_hit,
  output logic         lookup_way,

  // BANK MACROS
  output logic [3:0]   bank_en,
  output logic [3:0]   bank_wr_en,
  output logic [31:0]  bank_addr,
  output logic [63:0]  bank_wr_data,
  input  logic [255:0] bank_rd_data,

  // NOTICES
  input  logic         notice_valid,
  input  logic         notice_evict,
  input  logic         notice_way,
  input  logic [39:0]  notice_line,
  output logic         notice_credit,

  // CLEARS
  input  logic         clear_request,
  input  logic [3:0]   clear_tag,
  input  logic [39:0]  clear_line,
  input  logic         clear_way,
  output logic         clear_take,
  output logic         clear_done,
  output logic [3:0]   clear_done_tag,

  // ALLOCATE WAIT
  output logic         alloc_hold,
  output logic [39:0]  alloc_line,
  input  logic         alloc_conflict,

  // EVENTS
  output logic         event_hit,
  output logic         event_notice,
  output logic         error_evict,
  output logic         error_alloc,
  output logic         error_parity
);

  // CLEAR AFTER RESET
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= 8'd0;
      active <= 1'b0;
    end else if (!active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'd255)
        active <= 1'b1;
    end
  end

  // NOTICE QUEUE
  // Four entries, head in entry 0. The device holds one credit for each.
  logic [2:0]  queue_count;
  logic [2:0]  write_position;
  logic        queue_head_valid;
  logic        queue_full;
  logic        queue_evict [4];
  logic        queue_way [4];
  logic [39:0] queue_line [4];
  logic        push;
  logic        pop;

  assign push = notice_valid & active;
  assign write_position = queue_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
  end

  assign queue_head_valid = queue_count != 3'd0;
  assign queue_full = queue_count == 3'd4;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic load_here;

    assign load_here = push & (write_position == 3'(i));

    if (i < 3) begin : g_shift
      logic shift_in;

      assign shift_in = pop & (queue_count > 3'(i + 1));

      always_ff @(posedge clk) begin
        if (shift_in) begin
          queue_evict[i] <= queue_evict[i + 1];
          queue_way[i] <= queue_way[i + 1];
          queue_line[i] <= queue_line[i + 1];
        end else if (load_here) begin
          queue_evict[i] <= notice_evict;
          queue_way[i] <= notice_way;
          queue_line[i] <= notice_line;
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (load_here) begin
          queue_evict[i] <= notice_evict;
          queue_way[i] <= notice_way;
          queue_line[i] <= notice_line;
        end
      end
    end
  end

  assign alloc_hold = queue_head_valid & ~queue_evict[0];
  assign alloc_line = queue_line[0];

  // The conflict arrives registered, two cycles after the compare with the
  // head line, so it counts only once a head has stood for two cycles. R0
  // releases nothing from the first of them on.
  logic alloc_blocked;
  logic alloc_hold_last;
  logic pop_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_blocked <= 1'b1;
      alloc_hold_last <= 1'b0;
      pop_last <= 1'b0;
    end else begin
      alloc_blocked <= alloc_conflict | pop | pop_last | ~alloc_hold | ~alloc_hold_last;
      alloc_hold_last <= alloc_hold;
      pop_last <= pop;
    end
  end

  // NOTICE CREDITS
  logic [2:0] credits_owed;
  logic       active_rise;
  logic       active_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_last <= 1'b0;
    else
      active_last <= active;
  end

  assign active_rise = active & ~active_last;
  assign notice_credit = credits_owed != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_owed <= 3'd0;
    else
      credits_owed <= credits_owed - {2'd0, notice_credit} + {2'd0, pop} + (active_rise ? 3'd4 : 3'd0);
  end

  // UPDATE ENGINE
  // One read-modify-write at a time. Clears go first, so a clear is never
  // queued behind an allocate that waits for the clear's own entry.
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_READ = 2'd1;
  localparam logic [1:0] STATE_MODIFY = 2'd2;
  localparam logic [1:0] STATE_WRITE = 2'd3;

  logic [1:0]  state;
  logic        op_clear;
  logic        op_evict;
  logic        op_way;
  logic [1:0]  op_bank;
  logic [7:0]  op_set;
  logic [29:0] op_tag;
  logic [3:0]  op_entry;
  logic [63:0] op_word;
  logic        start_clear;
  logic        start_notice;
  logic        bank_free;
  logic        issue_read;
  logic        issue_write;

  assign start_clear = active & (state == STATE_IDLE) & clear_request;
  assign start_notice = active & (state == STATE_IDLE) & ~clear_request & ~pop & queue_head_valid & (queue_evict[0] | ~alloc_blocked);
  assign clear_take = start_clear;

  // Lookups have priority on a bank.
  assign bank_free = ~(lookup_valid & (lookup_line[1:0] == op_bank));
  assign issue_read = (state == STATE_READ) & bank_free;
  assign issue_write = (state == STATE_WRITE) & bank_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE:
          if (start_clear | start_notice)
            state <= STATE_READ;
        STATE_READ:
          if (issue_read)
            state <= STATE_MODIFY;
        STATE_MODIFY:
          state <= STATE_WRITE;
        default:
          if (issue_write)
            state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_clear) begin
      op_clear <= 1'b1;
      op_evict <= 1'b0;
      op_way <= clear_way;
      op_bank <= clear_line[1:0];
      op_set <= clear_line[9:2];
      op_tag <= clear_line[39:10];
      op_entry <= clear_tag;
    end else if (start_notice) begin
      op_clear <= 1'b0;
      op_evict <= queue_evict[0];
      op_way <= queue_way[0];
      op_bank <= queue_line[0][1:0];
      op_set <= queue_line[0][9:2];
      op_tag <= queue_line[0][39:10];
    end
  end

  // MODIFY
  logic [63:0] read_word;
  logic [31:0] old_way;
  logic        old_valid;
  logic        old_match;
  logic [31:0] new_way;
  logic        write_invalid;
  logic        write_alloc;

  assign read_word = bank_rd_data[64 * op_bank +: 64];
  assign old_way = op_way ? read_word[63:32] : read_word[31:0];
  assign old_valid = old_way[30];
  assign old_match = old_valid & (old_way[29:0] == op_tag);
  assign write_alloc = ~op_clear & ~op_evict;
  assign write_invalid = (op_clear | op_evict) & old_match;
  assign new_way = write_alloc ? {^{1'b1, op_tag}, 1'b1, op_tag} : (write_invalid ? 32'd0 : old_way);

  always_ff @(posedge clk) begin
    if (state == STATE_MODIFY) begin
      if (op_way)
        op_word <= {new_way, read_word[31:0]};
      else
        op_word <= {read_word[63:32], new_way};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_evict <= 1'b0;
      error_alloc <= 1'b0;
    end else begin
      error_evict <= (state == STATE_MODIFY) & ~op_clear & op_evict & old_valid & ~old_match;
      error_alloc <= (state == STATE_MODIFY) & write_alloc & old_valid;
    end
  end

  // WRITE
  // A notice leaves the queue in the cycle after its write, which keeps the
  // bank arbitration off the queue shift. The engine starts nothing from the
  // stale head in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pop <= 1'b0;
    else
      pop <= issue_write & ~op_clear;
  end

  assign clear_done = issue_write & op_clear;
  assign clear_done_tag = op_entry;
  assign event_notice = pop;

  // BANK PORTS
  logic [1:0] lookup_bank;

  assign lookup_bank = lookup_line[1:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic lookup_here;
    logic engine_here;

    assign lookup_here = lookup_valid & (lookup_bank == 2'(b));
    assign engine_here = (issue_read | issue_write) & (op_bank == 2'(b));

    assign bank_en[b] = ~active | lookup_here | engine_here;
    assign bank_wr_en[b] = ~active | (~lookup_here & issue_write & (op_bank == 2'(b)));
    assign bank_addr[8 * b +: 8] = ~active ? init_set : (lookup_here ? lookup_line[9:2] : op_set);
  end

  assign bank_wr_data = active ? op_word : 64'd0;

  // LOOKUP CHECK IN R3
  // A way with a parity error is taken as a hit, so at worst a spare
  // invalidation is sent. A true match is preferred for the clear, because a
  // clear never changes a way whose tag is corrupt.
  logic        r3_valid;
  logic [1:0]  r3_bank;
  logic [29:0] r3_tag;
  logic [63:0] r3_word;
  logic [1:0]  way_hit;
  logic [1:0]  way_match;
  logic [1:0]  way_parity;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r3_valid <= 1'b0;
    else
      r3_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    r3_bank <= lookup_line[1:0];
    r3_tag <= lookup_line[39:10];
  end

  assign r3_word = bank_rd_data[64 * r3_bank +: 64];

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_parity[w] = ^r3_word[32 * w +: 32];
    assign way_match[w] = r3_word[32 * w + 30] & (r3_word[32 * w +: 30] == r3_tag);
    assign way_hit[w] = way_parity[w] | way_match[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_way <= 1'b0;
      event_hit <= 1'b0;
      error_parity <= 1'b0;
    end else begin
      lookup_hit <= r3_valid & (|way_hit);
      lookup_way <= way_match[1] | (~way_match[0] & ~way_parity[0]);
      event_hit <= r3_valid & (|way_hit);
      error_parity <= r3_valid & (|way_parity);
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !(push & ~pop & queue_full));
  assert property (@(posedge clk) disable iff (!rst_n) (state == STATE_WRITE & ~op_clear) |-> queue_head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> queue_head_valid);

endmodule
