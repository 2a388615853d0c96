place-2: placement with setup repair
====================================

The first placed run (place-1) had no setup repair after placement and missed
the clock by 140.7 ps, with a TNS of -21,674.7 ps. Its worst path ran from
``u_release.r4_line`` through the pending-table compare into
``u_pending_table.cleared``. Two fixes followed: setup repair after global
placement, and four cross-unit paths cut in the RTL (the allocate conflict
registered, pass and merge returns moved to R5, head-ready kept in a flop, the
notice queue popped one cycle after its write).

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ps)
     - -140.7
     - 0.0 (worst slack +110.6)
   * - TNS (ps)
     - -21,674.7
     - 0.0
   * - worst hold, ideal clocks (ps)
     - n/a
     - -5.1 (``ing_data[16]`` to its boundary cell)
   * - cells after placement
     - n/a
     - 25,520
   * - utilization as placed
     - n/a
     - 49.2%

The outline was sized with an allowance of five hold buffers on each macro
input and 2,000 on shift paths (10,800 in all) and 7% growth in placement, so
the planned band of header pair, filter block and payload block did not fit
with 14 um channels. The floorplan abuts the filter and payload blocks (no
channel) and puts the header pair flush with the west edge. The excerpt of the
placed timing report is ``place-2-timing-excerpt.txt``.

Not checked in this run: clock tree, hold after the tree, routing.
