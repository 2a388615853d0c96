outline-1 and signoff-full-2: the outline at RTL freeze
=======================================================

signoff-full-1 filled only 50.8% of the core less the keep-out (48.5% of the
whole core in the sign-off command's count), because the floorplan stage sized
the core for the synthesized cells, 7% growth in placement and room for 10,800
hold buffers (787 um2), while the tree needed 1,843. The core is now a fixed
size, derived from that run's 10,017 um2 of cells, taps and macros at 54%
(``doc/plan.rst``, Outline at RTL freeze): core 165.456 x 117.720 um, die
167.832 x 119.880 um.

At this width the header pair (flush west), the filter block, the payload block
and the 14 um egress strip leave 11.242 um between the header pair and the
filter block, not 14 um. No macro pin faces that channel, so it was allowed to
narrow (least 10 um). A full channel would need a core about 167.8 um wide,
which gives about 52.4%. The first try stopped with MPL-0041, because a filter
macro moves right by up to a track when it is set on the pin tracks; the
filter block now stands two tracks further west.

::

    outline: die 167.832 x 119.880 um, core 165.456 x 117.720 um
    macro layout: filter gap 0 um, header inset 0 um, 11.242 um from header to filter
    [INFO TAP-0004] Inserted 3152 endcaps.   [INFO TAP-0005] Inserted 468 tapcells.

The whole sign-off on this layout (signoff-full-2, 29 min, ``--record``):

::

    SIGNOFF FAIL srob (not signed off): 27 passed; failed: gatesim
    FAIL  gatesim  23 of 24 items passed
          fail final/test=tap: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: BENCH ERROR
          edge 44744: AXI write response with no write in progress
    PASS  ir   drop/VDD: 1.581 % (at most 2.4), 11.1 mV at u_payload_ram_2.u_macro
               drop/VSS: 1.2589 % (at most 2.4), 8.81 mV at u_header_ram_0.u_macro

The ``tap`` run had gained its scan-mode capture window after the last gate
simulation of a final netlist. On a scan-inserted netlist the chains pass
through the AXI slave and through the core-side serial-access flops of
``u_wrapper_control``, so the fill shifts loaded them with chain data: the AXI
slave raised a write response, and the serial shift term raised the boundary
cells' scan enables in the capture edges. The bench now holds the AXI domain in
reset through its scan window, and the RTL blocks the serial shift with
``scan_mode`` high (commit 3d8f066). On the layout rebuilt from that commit
(outline-2) ``--only gatesim`` passed 24 of 24 items.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full-1
     - signoff-full-2
   * - core (um)
     - 170.262 x 121.230
     - 165.456 x 117.720
   * - utilization, core less keep-out
     - 50.8%
     - 54.0%
   * - utilization, whole core (sign-off)
     - 48.5%
     - 51.5%
   * - placed cells
     - 27,499
     - 27,889
   * - setup at SS (ps)
     - +88.0
     - +45.6
   * - hold at FF (ps)
     - +5.9
     - +4.7
   * - clock skew (ps)
     - 27.8
     - 38.2
   * - port skew (ps, limit 55)
     - 14.6
     - 21.9
   * - clock slew at TT (ps, limit 60)
     - 38.6
     - 34.5
   * - IR drop VDD and VSS (limit 2.4%)
     - 4.18% and 2.81%
     - 1.58% and 1.26%

Unchecked: on a routed DEF the floorplan check's chain trace stops at hold
buffers on the scan path (more than four hops), so it misses chain 9 there. The
check is meant for the placed DEF, where CI runs it and it passes. The scan
chains on the final netlist are checked by ``make scan-shift``.
