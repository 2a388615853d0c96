// Device model for the srob device port: cache, fills, acknowledges and notices.
`timescale 1ns/1ps

package srob_device_model_pkg;
  import srob_tb_pkg::*;
  import srob_ref_model_pkg::*;

  typedef enum {
    WAY_EMPTY,
    WAY_WAITING,   // allocate sent, its credit not back
    WAY_FILLING,   // read sent to memory
    WAY_VALID
  } way_state_e;

  typedef enum {
    REQUEST_ALLOCATE,   // allocate a line into a free way, evicting if needed
    REQUEST_EVICT,      // evict a line the device holds
    REQUEST_NOTICE      // send exactly this notice, right or wrong
  } request_kind_e;

  typedef struct {
    request_kind_e kind;
    bit            evict;
    bit            way;
    logic [39:0]   line;
  } request_t;

  typedef struct {
    int unsigned tag;
    longint      due;
  } ack_t;

  typedef struct {
    int unsigned tag;
    int          slot;
  } held_ack_t;

  // Pins driven by the device
  typedef struct {
    bit          inv_credit;
    bit          ack_valid;
    logic [3:0]  ack_tag;
    bit          ntc_valid;
    bit          ntc_evict;
    bit          ntc_way;
    logic [39:0] ntc_addr;
  } device_drive_t;

  class srob_device_model;
    srob_ref_model model;
    srob_random    random;

    // SETTINGS
    int unsigned inv_depth = 4;
    int          ack_delay_min = 3;
    int          ack_delay_max = 20;
    int          fill_delay_min = 4;
    int          fill_delay_max = 24;
    bit          hold_acks = 0;
    bit          hold_notices = 0;
    bit          refill_after_invalidation = 0;

    // CACHE
    way_state_e  state[2048];
    logic [39:0] cached_line[2048];
    bit          doomed[2048];
    longint      read_edge[2048];
    longint      fill_due[2048];

    // CHANNELS
    ack_t        acks[$];
    held_ack_t   held[$];
    request_t    requests[$];
    request_t    outstanding[$];
    int          credits_to_grant;
    int          block_inv_credits;
    int unsigned initial_notice_credits;
    int          notice_credits;
    bit          ready_before;
    bit          port_up;

    // STATISTICS
    int unsigned invalidations_seen;
    int unsigned acks_sent;
    int unsigned fills_dropped;

    device_drive_t drive;

    function new(srob_ref_model model, srob_random random);
      this.model = model;
      this.random = random;
      drop_everything();
      ready_before = 0;
      invalidations_seen = 0;
      acks_sent = 0;
      fills_dropped = 0;
    endfunction

    function void drop_everything();
      for (int i = 0; i < 2048; i++) begin
        state[i] = WAY_EMPTY;
        cached_line[i] = '0;
        doomed[i] = 0;
        read_edge[i] = 0;
        fill_due[i] = 0;
      end
      acks.delete();
      held.delete();
      requests.delete();
      outstanding.delete();
      credits_to_grant = 0;
      block_inv_credits = 0;
      initial_notice_credits = 0;
      notice_credits = 0;
      port_up = 0;
      drive = '{inv_credit: 0, ack_valid: 0, ack_tag: '0, ntc_valid: 0, ntc_evict: 0,
                ntc_way: 0, ntc_addr: '0};
    endfunction

    // TEST REQUESTS
    function void allocate(logic [39:0] line);
      requests.push_back('{kind: REQUEST_ALLOCATE, evict: 0, way: 0, line: line});
    endfunction

    function void evict(logic [39:0] line);
      requests.push_back('{kind: REQUEST_EVICT, evict: 1, way: 0, line: line});
    endfunction

    function void raw_notice(bit evict, bit way, logic [39:0] line);
      requests.push_back('{kind: REQUEST_NOTICE, evict: evict, way: way, line: line});
    endfunction

    function void spurious_ack(int unsigned tag);
      acks.push_back('{tag: tag, due: edge_now});
    endfunction

    function int slot_of(logic [39:0] line);
      for (int way = 0; way < 2; way++)
        if (state[line_index(line) * 2 + way] != WAY_EMPTY &&
            cached_line[line_index(line) * 2 + way] == line)
          return line_index(line) * 2 + way;
      return -1;
    endfunction

    function bit holds_valid(logic [39:0] line);
      int slot = slot_of(line);
      return slot >= 0 && state[slot] == WAY_VALID;
    endfunction

    function bit idle();
      return acks.size() == 0 && held.size() == 0 && requests.size() == 0 &&
             outstanding.size() == 0;
    endfunction

    function bit fills_busy();
      for (int i = 0; i < 2048; i++)
        if (state[i] == WAY_WAITING || state[i] == WAY_FILLING)
          return 1;
      return 0;
    endfunction

    function int ack_delay();
      return random.range(ack_delay_min, ack_delay_max);
    endfunction

    // A store left the egress: the device must not keep a copy read before it
    function void check_write(logic [39:0] line, longint edge_index);
      int slot = slot_of(line);
      if (slot < 0 || doomed[slot])
        return;
      if ((state[slot] == WAY_FILLING || state[slot] == WAY_VALID) && read_edge[slot] <= edge_index)
        fail($sformatf("write to line %h left the egress after the device read it at edge %0d, with no invalidation: the device copy is stale",
                       line, read_edge[slot]));
    endfunction

    // Invalidation received at this edge
    function void take_invalidation(logic [39:0] line, int unsigned tag, longint edge_index);
      int slot;
      invalidations_seen++;
      block_inv_credits--;
      if (block_inv_credits < 0) begin
        fail($sformatf("invalidation for line %h sent without an invalidation credit", line));
        block_inv_credits = 0;
      end
      model.invalidation(line, tag, edge_index);

      // An allocate whose credit is not back has read nothing yet, so the line
      // is acknowledged at once. Holding it would wait on the store it invalidates.
      slot = slot_of(line);
      if (slot >= 0 && state[slot] == WAY_FILLING) begin
        doomed[slot] = 1;
        held.push_back('{tag: tag, slot: slot});
      end
      else begin
        if (slot >= 0 && state[slot] == WAY_VALID)
          state[slot] = WAY_EMPTY;
        acks.push_back('{tag: tag, due: edge_index + ack_delay()});
      end
      if (refill_after_invalidation)
        allocate(line);
    endfunction

    // Notice credit received at this edge
    function void take_notice_credit(longint edge_index);
      request_t notice;
      int slot;
      if (initial_notice_credits < 4) begin
        initial_notice_credits++;
        notice_credits++;
        return;
      end
      if (outstanding.size() == 0) begin
        fail("notice credit beyond the four granted, with no notice outstanding");
        return;
      end
      notice = outstanding.pop_front();
      notice_credits++;
      if (notice_credits > 4)
        fail($sformatf("the block granted %0d notice credits, more than four", notice_credits));
      model.notice_written(edge_index);
      if (!notice.evict) begin
        slot = line_index(notice.line) * 2 + notice.way;
        if (state[slot] == WAY_WAITING && cached_line[slot] == notice.line) begin
          state[slot] = WAY_FILLING;
          read_edge[slot] = edge_index;
          fill_due[slot] = edge_index + random.range(fill_delay_min, fill_delay_max);
        end
      end
    endfunction

    // Fill data returns
    function void finish_fills(longint edge_index);
      for (int slot = 0; slot < 2048; slot++) begin
        if (state[slot] == WAY_FILLING && fill_due[slot] <= edge_index) begin
          if (doomed[slot]) begin
            state[slot] = WAY_EMPTY;
            doomed[slot] = 0;
            fills_dropped++;
            for (int i = held.size() - 1; i >= 0; i--)
              if (held[i].slot == slot) begin
                acks.push_back('{tag: held[i].tag, due: edge_index + ack_delay()});
                held.delete(i);
              end
          end
          else
            state[slot] = WAY_VALID;
        end
      end
    endfunction

    // Choose the notice for this edge, if any
    function bit next_notice(output bit evict, output bit way, output logic [39:0] line);
      request_t request;
      int slot;
      int index;
      while (requests.size() != 0) begin
        request = requests[0];
        index = line_index(request.line);
        if (request.kind == REQUEST_NOTICE) begin
          void'(requests.pop_front());
          slot = index * 2 + request.way;
          evict = request.evict;
          way = request.way;
          line = request.line;
          if (!request.evict) begin
            state[slot] = WAY_WAITING;
            cached_line[slot] = request.line;
            doomed[slot] = 0;
          end
          return 1;
        end
        if (request.kind == REQUEST_EVICT) begin
          slot = slot_of(request.line);
          if (slot < 0) begin
            void'(requests.pop_front());
            continue;
          end
          if (state[slot] != WAY_VALID)
            return 0;
          void'(requests.pop_front());
          state[slot] = WAY_EMPTY;
          evict = 1;
          way = slot[0];
          line = request.line;
          return 1;
        end

        // allocate
        if (slot_of(request.line) >= 0) begin
          void'(requests.pop_front());
          continue;
        end
        for (int w = 0; w < 2; w++)
          if (state[index * 2 + w] == WAY_EMPTY) begin
            void'(requests.pop_front());
            slot = index * 2 + w;
            state[slot] = WAY_WAITING;
            cached_line[slot] = request.line;
            doomed[slot] = 0;
            evict = 0;
            way = w;
            line = request.line;
            return 1;
          end
        for (int w = 0; w < 2; w++)
          if (state[index * 2 + w] == WAY_VALID) begin
            slot = index * 2 + w;
            state[slot] = WAY_EMPTY;
            evict = 1;
            way = w;
            line = cached_line[slot];
            return 1;
          end
        return 0;
      end
      return 0;
    endfunction

    // One clk_core cycle: observe the pins for this edge, then drive them
    function void step(bit inv_valid, logic [39:0] inv_addr, logic [3:0] inv_tag,
                       bit ack_ready, bit ntc_credit, longint edge_index);
      bit evict;
      bit way;
      logic [39:0] line;
      int pick;

      // ready falling is the core reset
      if (ready_before && !ack_ready)
        drop_everything();
      if (!ready_before && ack_ready && !port_up) begin
        port_up = 1;
        credits_to_grant = inv_depth;
      end
      ready_before = ack_ready;

      // what the block presents at this edge
      if (inv_valid)
        take_invalidation(inv_addr, inv_tag, edge_index);
      if (ntc_credit)
        take_notice_credit(edge_index);
      finish_fills(edge_index);

      // acknowledge
      drive.ack_valid = 0;
      drive.ack_tag = '0;
      pick = -1;
      if (!hold_acks)
        for (int i = 0; i < acks.size(); i++)
          if (acks[i].due <= edge_index && (pick < 0 || acks[i].due < acks[pick].due))
            pick = i;
      if (pick >= 0) begin
        drive.ack_valid = 1;
        drive.ack_tag = acks[pick].tag;
        if (ack_ready) begin
          model.acknowledge(acks[pick].tag, edge_index);
          acks.delete(pick);
          acks_sent++;
          credits_to_grant++;
        end
      end

      // invalidation credit, only while the block takes acknowledges
      drive.inv_credit = 0;
      if (ack_ready && port_up && credits_to_grant > 0) begin
        drive.inv_credit = 1;
        credits_to_grant--;
        block_inv_credits++;
      end

      // notice, only with a credit and after the four initial credits
      drive.ntc_valid = 0;
      if (!hold_notices && initial_notice_credits == 4 && notice_credits > 0 &&
          next_notice(evict, way, line)) begin
        drive.ntc_valid = 1;
        drive.ntc_evict = evict;
        drive.ntc_way = way;
        drive.ntc_addr = line;
        notice_credits--;
        outstanding.push_back('{kind: REQUEST_NOTICE, evict: evict, way: way, line: line});
        model.notice_sent(evict, way, line, edge_index);
      end
      else begin
        drive.ntc_evict = 0;
        drive.ntc_way = 0;
        drive.ntc_addr = '0;
      end
    endfunction

  endclass

endpackage
