// Link layer model for the srob ingress: flit framing, arrival order and re-sends.
`timescale 1ns/1ps

package srob_link_agent_pkg;
  import srob_tb_pkg::*;
  import srob_ref_model_pkg::*;

  typedef struct {
    store_t store;
    bit     resend;
    bit     known_duplicate;
    bit     known_replay;
    int     gap;              // idle cycles before the header
  } link_item_t;

  class srob_link_agent;
    srob_ref_model model;
    srob_random    random;

    // SETTINGS
    int unsigned bubble_percent = 0;   // idle cycles between flits of a store

    // STATE
    link_item_t  items[$];
    int          flit;
    bit          started;
    bit          gap_loaded;
    int          gap_left;
    bit          presented[int unsigned];
    int unsigned lowest_unpresented;
    int unsigned newest_presented;
    bit          any_presented;
    store_t      sent[int unsigned];     // kept for re-sends

    // STATISTICS
    int unsigned flits;
    int unsigned stores_new;
    int unsigned stores_resent;
    longint      last_transfer_edge;
    int unsigned last_transfer_id;
    int          last_transfer_flit;

    // pins
    bit           drive_valid;
    logic [255:0] drive_data;
    logic [255:0] header_data;
    bit           holding;

    function new(srob_ref_model model, srob_random random);
      this.model = model;
      this.random = random;
      reset();
    endfunction

    // Core reset: the link restarts at sequence number 0
    function void reset();
      items.delete();
      presented.delete();
      sent.delete();
      flit = 0;
      started = 0;
      gap_loaded = 0;
      gap_left = 0;
      lowest_unpresented = 0;
      newest_presented = 0;
      any_presented = 0;
      flits = 0;
      stores_new = 0;
      stores_resent = 0;
      last_transfer_edge = 0;
      drive_valid = 0;
      drive_data = '0;
      header_data = '0;
      holding = 0;
    endfunction

    function void push(store_t store, int gap = 0);
      items.push_back('{store: store, resend: 0, known_duplicate: 0, known_replay: 0, gap: gap});
      sent[store.id] = store;
    endfunction

    function void push_resend(int unsigned id, bit known_duplicate, bit known_replay, int gap = 0);
      if (!sent.exists(id)) begin
        fail($sformatf("bench: re-send of store %0d, which was never queued", id));
        return;
      end
      items.push_back('{store: sent[id], resend: 1, known_duplicate: known_duplicate,
                        known_replay: known_replay, gap: gap});
    endfunction

    function bit idle();
      return items.size() == 0;
    endfunction

    function int unsigned queued();
      return items.size();
    endfunction

    function logic [255:0] header_flit(store_t store);
      logic [255:0] value;
      value = {random.next(), random.next(), random.next(), random.next(),
               random.next(), random.next(), random.next(), random.next()};
      value[45:0] = {store.line, store.offset};
      value[56:48] = store.id[8:0];
      value[127:64] = store.be;
      return value;
    endfunction

    // The link rules hold for every store the bench presents
    function void check_rules(link_item_t item);
      int unsigned id = item.store.id;
      if (item.resend) begin
        if (!presented.exists(id))
          fail($sformatf("bench: store %0d re-sent before it was presented", id));
        else if (newest_presented - id > 250)
          fail($sformatf("bench: store %0d re-sent %0d behind the newest", id, newest_presented - id));
        return;
      end
      if (presented.exists(id))
        fail($sformatf("bench: store %0d presented twice as new", id));
      if (id >= lowest_unpresented + 128)
        fail($sformatf("bench: store %0d presented before store %0d", id, lowest_unpresented));
      presented[id] = 1;
      while (presented.exists(lowest_unpresented))
        lowest_unpresented++;
      if (!any_presented || id > newest_presented)
        newest_presented = id;
      any_presented = 1;
    endfunction

    function void step(bit ready, longint edge_index);
      link_item_t item;

      if (items.size() == 0) begin
        drive_valid = 0;
        return;
      end
      item = items[0];

      if (flit == 0 && !started) begin
        if (!gap_loaded) begin
          gap_left = item.gap;
          gap_loaded = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
          drive_valid = 0;
          return;
        end
        check_rules(item);
        started = 1;
        header_data = header_flit(item.store);
      end
      else if (!holding && random.chance(bubble_percent)) begin
        drive_valid = 0;
        return;
      end

      drive_valid = 1;
      case (flit)
        0: drive_data = header_data;
        1: drive_data = item.store.data[255:0];
        default: drive_data = item.store.data[511:256];
      endcase
      holding = !ready;
      if (!ready)
        return;

      // the flit transfers at this edge
      flits++;
      last_transfer_edge = edge_index;
      last_transfer_id = item.store.id;
      last_transfer_flit = flit;
      if (flit == 0)
        model.header_taken(item.store.id, !item.resend, edge_index);
      if (flit == 2) begin
        if (item.resend) begin
          stores_resent++;
          model.resend_kind(item.known_duplicate, item.known_replay);
        end
        else begin
          stores_new++;
          model.store_accepted(item.store, edge_index);
        end
        void'(items.pop_front());
        flit = 0;
        started = 0;
        gap_loaded = 0;
      end
      else
        flit++;
    endfunction

  endclass

endpackage
