// Memory fabric model for the srob egress: buffer credits and write acceptance.
`timescale 1ns/1ps

package srob_fabric_model_pkg;
  import srob_tb_pkg::*;

  class srob_fabric_model;
    srob_random  random;

    // SETTINGS
    int unsigned depth = 8;
    int          return_delay_min = 4;
    int          return_delay_max = 8;
    bit          hold = 0;            // keep credits back
    bit          credits_while_down = 0;   // pulse egr_credit in every cycle egr_active is low

    // STATE
    int          to_grant;
    int          free_entries;
    longint      returns[$];
    bit          active_before;
    int unsigned writes;
    int unsigned writes_since_up;
    longint      last_down_credit_edge = -1;
    longint      up_edge = -1;
    bit          drive_credit;

    function new(srob_random random);
      this.random = random;
      discard();
      active_before = 0;
      writes = 0;
    endfunction

    function void discard();
      to_grant = 0;
      free_entries = 0;
      returns.delete();
      drive_credit = 0;
      writes_since_up = 0;
    endfunction

    // Credits the block holds now, as far as the fabric knows
    function int block_credits();
      return free_entries - to_grant;
    endfunction

    function void step(bit active, bit write, longint edge_index);
      if (active_before && !active)
        discard();
      if (!active_before && active) begin
        to_grant = depth;
        free_entries = depth;
        up_edge = edge_index;
      end
      active_before = active;

      if (write && active) begin
        writes++;
        writes_since_up++;
        if (free_entries - to_grant <= 0)
          fail($sformatf("egress write with no egress credit left: depth %0d, write %0d since egr_active rose at edge %0d, last credit while it was low at edge %0d",
                         depth, writes_since_up, up_edge, last_down_credit_edge));
        else begin
          free_entries--;
          returns.push_back(edge_index + random.range(return_delay_min, return_delay_max));
        end
      end

      while (returns.size() != 0 && returns[0] <= edge_index) begin
        void'(returns.pop_front());
        free_entries++;
        to_grant++;
      end

      drive_credit = 0;
      if (active && !hold && to_grant > 0) begin
        drive_credit = 1;
        to_grant--;
      end
      else if (!active && credits_while_down) begin
        drive_credit = 1;
        last_down_credit_edge = edge_index;
      end
    endfunction

  endclass

endpackage
