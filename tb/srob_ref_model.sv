// Reference model of the srob store, invalidation and notice rules.
`timescale 1ns/1ps

package srob_ref_model_pkg;
  import srob_tb_pkg::*;

  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

  // Outcome of one egress write, for the latency figures
  typedef struct {
    bit          matched;
    bit          commit;
    int unsigned first_id;
    int unsigned last_id;
    int unsigned count;
    longint      last_accept_edge;
  } write_result_t;

  typedef struct {
    bit          busy;
    bit          acked;
    logic [39:0] line;
    longint      sent_edge;
    longint      ack_edge;
  } invalidation_t;

  typedef struct {
    bit          evict;
    bit          way;
    logic [39:0] line;
    longint      sent_edge;
  } notice_t;

  // Per-line record: stores waiting in sequence order and filter history
  class line_record;
    logic [39:0]  line;
    int unsigned  waiting[$];
    longint       alloc_sent_edge = -1;
    longint       alloc_done_edge = -1;
    int unsigned  allocs_pending = 0;
    longint       first_disturb_edge = NEVER;
    bit           ever_allocated = 0;
    longint       evict_sent_edge = -1;
    longint       evict_done_edge = -1;
    int unsigned  evicts_pending = 0;
  endclass

  class srob_ref_model;

    // STORES
    store_t       stores[int unsigned];
    longint       accept_edge[int unsigned];
    longint       header_edge[int unsigned];
    int unsigned  contiguous = 0;     // lowest id not yet accepted
    int unsigned  beyond_gap = 0;     // accepted ids above that
    int unsigned  last_accepted_id = 0;
    line_record   lines[logic [39:0]];

    // DEVICE SIDE
    invalidation_t invalidations[16];
    notice_t       notices[$];
    logic [39:0]   filter_line[2048];  // index * 2 + way, from notices and clears
    bit            filter_valid[2048];
    logic [39:0]   owner_line[2048];   // what the device last put in each way
    bit            owner_valid[2048];
    bit            parity_fault[1024]; // a way of this set reads with a parity error
    int unsigned   spare_invalidations;

    // EXPECTED COUNTS SINCE THE LAST CORE RESET
    int unsigned headers_new;
    int unsigned resends;
    int unsigned resends_duplicate;   // known to be duplicates
    int unsigned resends_replay;      // known to be replays
    int unsigned stores_written;
    int unsigned passed;
    int unsigned merged;
    int unsigned commits;
    int unsigned invalidations_sent;
    int unsigned acks_expected;
    int unsigned acks_unexpected;
    int unsigned notices_sent;
    int unsigned notices_written;
    bit [4:0]    error_bits;

    // OCCUPANCY BOUNDS
    int          slots_upper;
    int          slots_lower;
    int          entries_lower;
    int          entries_now;

    function new();
      reset();
    endfunction

    // Core reset: every store, entry and notice is gone
    function void reset();
      stores.delete();
      accept_edge.delete();
      header_edge.delete();
      lines.delete();
      notices.delete();
      contiguous = 0;
      beyond_gap = 0;
      foreach (invalidations[i])
        invalidations[i] = '{busy: 0, acked: 0, line: '0, sent_edge: 0, ack_edge: 0};
      for (int i = 0; i < 2048; i++) begin
        filter_valid[i] = 0;
        filter_line[i] = '0;
        owner_valid[i] = 0;
        owner_line[i] = '0;
      end
      clear_counts();
      slots_upper = 0;
      slots_lower = 0;
      entries_lower = 0;
      entries_now = 0;
    endfunction

    function void clear_counts();
      headers_new = 0;
      resends = 0;
      resends_duplicate = 0;
      resends_replay = 0;
      stores_written = 0;
      passed = 0;
      merged = 0;
      commits = 0;
      invalidations_sent = 0;
      acks_expected = 0;
      acks_unexpected = 0;
      notices_sent = 0;
      notices_written = 0;
      spare_invalidations = 0;
      error_bits = '0;
    endfunction

    // High-water bounds restart with CLEAR
    function void clear_high_water();
      slots_upper = int'(headers_new) - int'(stores_written);
      slots_lower = 0;
      entries_lower = entries_now;
    endfunction

    function line_record record_of(logic [39:0] line);
      if (!lines.exists(line)) begin
        line_record record = new();
        record.line = line;
        lines[line] = record;
      end
      return lines[line];
    endfunction

    function void update_bounds();
      int upper;
      upper = int'(headers_new) - int'(stores_written);
      if (upper > slots_upper)
        slots_upper = upper;
      if (int'(beyond_gap) > slots_lower)
        slots_lower = beyond_gap;
      if (entries_now > entries_lower)
        entries_lower = entries_now;
    endfunction

    // INGRESS EVENTS
    function void header_taken(int unsigned id, bit is_new, longint edge_index);
      if (is_new) begin
        headers_new++;
        header_edge[id] = edge_index;
      end
      else
        resends++;
      update_bounds();
    endfunction

    function void resend_kind(bit known_duplicate, bit known_replay);
      if (known_duplicate)
        resends_duplicate++;
      if (known_replay)
        resends_replay++;
    endfunction

    function void store_accepted(store_t store, longint edge_index);
      line_record record;
      int position;
      if (accept_edge.exists(store.id)) begin
        fail($sformatf("model: store %0d accepted twice", store.id));
        return;
      end
      stores[store.id] = store;
      accept_edge[store.id] = edge_index;
      last_accepted_id = store.id;
      record = record_of(store.line);

      // keep the line's list in sequence order
      position = record.waiting.size();
      while (position > 0 && record.waiting[position - 1] > store.id)
        position--;
      record.waiting.insert(position, store.id);

      if (store.id > contiguous)
        beyond_gap++;
      while (accept_edge.exists(contiguous)) begin
        contiguous++;
        if (accept_edge.exists(contiguous))
          beyond_gap--;
      end
      update_bounds();
    endfunction

    // Merge of the first count stores waiting on a line
    function void merge_group(line_record record, int unsigned count,
                              output logic [63:0] be, output logic [511:0] data);
      be = '0;
      data = '0;
      for (int unsigned k = 0; k < count; k++) begin
        store_t store = stores[record.waiting[k]];
        for (int b = 0; b < 64; b++)
          if (store.be[b])
            data[8*b +: 8] = store.data[8*b +: 8];
        be = be | store.be;
      end
    endfunction

    function bit data_matches(logic [63:0] be, logic [511:0] expected, logic [511:0] actual);
      for (int b = 0; b < 64; b++)
        if (be[b] && actual[8*b +: 8] !== expected[8*b +: 8])
          return 0;
      return 1;
    endfunction

    // A store to a line the filter surely held during its whole stay must hit
    function bit must_hit(line_record record, int unsigned id, longint write_edge);
      if (record.alloc_done_edge < 0 || record.allocs_pending != 0)
        return 0;
      if (record.alloc_done_edge > accept_edge[id])
        return 0;
      if (record.first_disturb_edge < write_edge)
        return 0;
      return 1;
    endfunction

    // Every lookup of a set with a parity error hits, held line or not
    function void set_parity_fault(int unsigned index);
      parity_fault[index] = 1;
    endfunction

    function void disturb(logic [39:0] line, longint edge_index);
      line_record record = record_of(line);
      if (record.first_disturb_edge == NEVER)
        record.first_disturb_edge = edge_index;
    endfunction

    // EGRESS WRITE
    function write_result_t egress_write(logic [39:0] line, logic [63:0] be, logic [511:0] data,
                                         longint edge_index);
      write_result_t result;
      line_record record;
      int tag;
      int unsigned limit;
      int unsigned count;
      logic [63:0] group_be;
      logic [511:0] group_data;
      int unsigned last_id;

      result = '{matched: 0, commit: 0, first_id: 0, last_id: 0, count: 0, last_accept_edge: 0};
      if (!lines.exists(line) || lines[line].waiting.size() == 0) begin
        fail($sformatf("egress write to line %h with no store waiting for it", line));
        return result;
      end
      record = lines[line];

      // an acknowledged entry of this line makes this write its commit
      tag = -1;
      for (int t = 0; t < 16; t++)
        if (invalidations[t].busy && invalidations[t].acked && invalidations[t].line == line &&
            invalidations[t].ack_edge < edge_index)
          if (tag < 0 || invalidations[t].sent_edge < invalidations[tag].sent_edge)
            tag = t;

      limit = (tag >= 0) ? record.waiting.size() : 1;
      count = 0;
      for (int unsigned k = 1; k <= limit; k++) begin
        merge_group(record, k, group_be, group_data);
        if (group_be === be && data_matches(be, group_data, data)) begin
          count = k;
          break;
        end
      end

      if (count == 0)
        merge_group(record, 1, group_be, group_data);
      assert (count != 0)
      else fail($sformatf("egress write to line %h (%s) matches no run of its waiting stores: be %h, oldest store %0d has be %h%s",
                          line, (tag >= 0) ? "commit" : "pass", be, record.waiting[0], group_be,
                          data_matches(group_be, group_data, data) ? "" : ", data differs"));
      if (count == 0) begin
        // drop the oldest store so that one fault gives one error
        record.waiting.delete(0);
        stores_written++;
        return result;
      end

      // release order: nothing may leave before every older store arrived
      last_id = record.waiting[count - 1];
      assert (last_id < contiguous)
      else fail($sformatf("store %0d left the egress before store %0d arrived", last_id, contiguous));

      result.matched = 1;
      result.first_id = record.waiting[0];
      result.last_id = last_id;
      result.count = count;
      result.last_accept_edge = accept_edge[last_id];

      if (tag >= 0) begin
        result.commit = 1;
        invalidations[tag].busy = 0;
        entries_now--;
        commits++;
        merged += count - 1;
      end
      else begin
        passed++;
        if (parity_fault[line_index(line)])
          fail($sformatf("store %0d to line %h passed with no invalidation, although its set has a parity error",
                         record.waiting[0], line));
        assert (!must_hit(record, record.waiting[0], edge_index))
        else fail($sformatf("store %0d to line %h passed without an invalidation although the filter held the line since edge %0d",
                         record.waiting[0], line, record.alloc_done_edge));
      end

      for (int unsigned k = 0; k < count; k++) begin
        stores.delete(record.waiting[0]);
        record.waiting.delete(0);
      end
      stores_written += count;
      update_bounds();
      return result;
    endfunction

    // DEVICE PORT EVENTS
    function void invalidation(logic [39:0] line, int unsigned tag, longint edge_index);
      line_record record = record_of(line);
      if (invalidations[tag].busy)
        fail($sformatf("invalidation tag %0d reused while its entry (line %h) is still pending",
                       tag, invalidations[tag].line));
      if (parity_fault[line_index(line)]) begin
        error_bits[4] = 1;
        if (!filter_holds(line))
          spare_invalidations++;
      end
      else if (!record.ever_allocated || record.alloc_sent_edge >= edge_index)
        fail($sformatf("invalidation for line %h, which the device never allocated", line));
      if (record.waiting.size() == 0)
        fail($sformatf("invalidation for line %h with no store of it waiting", line));

      // after an evict is written, and with no allocate since, the line is not in the filter
      else if (record.evict_done_edge >= 0 && record.evicts_pending == 0 &&
               record.alloc_sent_edge < record.evict_sent_edge &&
               accept_edge[record.waiting[0]] >= record.evict_done_edge)
        fail($sformatf("invalidation for line %h, evicted at edge %0d, for store %0d that arrived after that",
                       line, record.evict_done_edge, record.waiting[0]));
      invalidations[tag] = '{busy: 1, acked: 0, line: line, sent_edge: edge_index, ack_edge: 0};
      invalidations_sent++;
      entries_now++;
      disturb(line, edge_index);

      // the clear of the way that hit is queued ahead of any later notice
      for (int way = 0; way < 2; way++)
        if (filter_valid[line_index(line) * 2 + way] && filter_line[line_index(line) * 2 + way] == line)
          filter_valid[line_index(line) * 2 + way] = 0;
      update_bounds();
    endfunction

    function void acknowledge(int unsigned tag, longint edge_index);
      if (invalidations[tag].busy && !invalidations[tag].acked) begin
        invalidations[tag].acked = 1;
        invalidations[tag].ack_edge = edge_index;
        acks_expected++;
      end
      else begin
        acks_unexpected++;
        error_bits[1] = 1;
      end
    endfunction

    function void notice_sent(bit evict, bit way, logic [39:0] line, longint edge_index);
      int slot = line_index(line) * 2 + way;
      line_record record = record_of(line);
      notices.push_back('{evict: evict, way: way, line: line, sent_edge: edge_index});
      notices_sent++;
      if (evict) begin
        disturb(line, edge_index);
        owner_valid[slot] = 0;
        record.evict_sent_edge = edge_index;
        record.evicts_pending++;
      end
      else begin
        if (owner_valid[slot] && owner_line[slot] != line)
          disturb(owner_line[slot], edge_index);
        owner_valid[slot] = 1;
        owner_line[slot] = line;
        record.ever_allocated = 1;
        record.alloc_sent_edge = edge_index;
        record.alloc_done_edge = -1;
        record.allocs_pending++;
        record.first_disturb_edge = NEVER;
      end
    endfunction

    // A returned notice credit completes the oldest notice
    function void notice_written(longint edge_index);
      notice_t notice;
      int slot;
      if (notices.size() == 0) begin
        fail("notice credit returned with no notice outstanding");
        return;
      end
      notice = notices.pop_front();
      notices_written++;
      slot = line_index(notice.line) * 2 + notice.way;
      if (notice.evict) begin
        line_record record = record_of(notice.line);
        record.evicts_pending--;
        if (record.evicts_pending == 0)
          record.evict_done_edge = edge_index;
        if (filter_valid[slot] && filter_line[slot] == notice.line)
          filter_valid[slot] = 0;
        else if (filter_valid[slot])
          error_bits[2] = 1;
      end
      else begin
        line_record record = record_of(notice.line);
        if (filter_valid[slot])
          error_bits[3] = 1;
        filter_valid[slot] = 1;
        filter_line[slot] = notice.line;
        record.allocs_pending--;
        if (record.allocs_pending == 0)
          record.alloc_done_edge = edge_index;
      end
    endfunction

    function bit filter_holds(logic [39:0] line);
      for (int way = 0; way < 2; way++)
        if (filter_valid[line_index(line) * 2 + way] && filter_line[line_index(line) * 2 + way] == line)
          return 1;
      return 0;
    endfunction

    // QUIESCENCE
    function int unsigned stores_waiting();
      int unsigned total = 0;
      foreach (lines[line])
        total += lines[line].waiting.size();
      return total;
    endfunction

    function int unsigned entries_busy();
      int unsigned total = 0;
      foreach (invalidations[t])
        if (invalidations[t].busy)
          total++;
      return total;
    endfunction

    function void check_drained();
      if (stores_waiting() != 0)
        foreach (lines[line])
          if (lines[line].waiting.size() != 0)
            fail($sformatf("line %h still has %0d stores that never left (oldest %0d)",
                           line, lines[line].waiting.size(), lines[line].waiting[0]));
      for (int t = 0; t < 16; t++)
        if (invalidations[t].busy)
          fail($sformatf("invalidation tag %0d for line %h never committed (acknowledged %0d)",
                         t, invalidations[t].line, invalidations[t].acked));
      if (notices.size() != 0)
        fail($sformatf("%0d notices never completed", notices.size()));
    endfunction

  endclass

endpackage
