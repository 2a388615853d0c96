closure-1: pin plan, decap and the keep-out on the fixed outline
================================================================

Three layouts on the fixed outline took the changes that chip integration
needs: a scripted pin plan (``flow/pins.tcl``), M1 to M4 kept free from the
keep-out to the north and east die edges, and decap cells placed before
detailed routing. Each was judged by the sign-off command on its own flow
folder (``-D layout=...``). The RTL did not change.

route-pins-1
------------

The pin plan alone, with a provisional 10 pF of decap at guessed cell
capacitances, and the repair margins of signoff-final (10 ps setup and hold).
The floorplan check held the order (``PASS order: 1122 ports in the planned
order, groups at 0.096 um pitch``) and failed the placed layout with two egress
pins swapped. Sign-off (``--only slack,electrical,ir``) lost 50 ps of setup:

::

    func setup, worst at SS: slack +0.0373, u_csr.count[10][1] to u_csr.count[10][31]/D
    launch clock 227.0 ps, data 992 ps (30 OR stages), capture clock 187.2 ps

The path is the carry chain of a 32-bit CSR counter, the same path that set
the +86.9 ps of signoff-final, where its data took 933 ps. The AXI pins now
sit together beside the clocks, the CSR moved with them, and placement spread
the chain a little further. Repair stopped at its 10 ps margin, so nothing
took the chain back. The flow's own SS timing had it at +29.7 ps after the
ECO stage, against +60.1 ps before the pin plan.

Fix: repair to 85 ps of setup and 15 ps of hold after the tree and on global
routes. The flow's slack has come out 5 to 8 ps below sign-off's, so 85 ps
holds the signoff-final margin with some room.

pins-full-1
-----------

The larger margins and 110 pF of decap (30,558 R-flavour cells at the
capacitances measured by ``make decap-capacitance``). Global route reached
+97.6 ps of setup and +15.0 ps of hold, 63 um2 more cell area than before.
Detailed routing took 174 s instead of 87 s and ended with no marker. The
whole sign-off passed every layout check:

::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        105 of 105 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    figures: setup_slack_ns=0.10947 hold_slack_ns=0.007067 die_area_um2=20120 die_aspect_ratio=1.4

It failed bench, mutants and gatesim, because the run read a working tree in
which the ``csr`` run's parity faults were half made (its plusargs were not yet
in ``design.json``), and record, because ``runs/signoff.csv`` did not hold the
new figures. bench-2 then settled the bench. Hold lost 2.4 ps against
signoff-final:

::

    func hold, worst at FF: slack +0.0071, scan_in[11] to u_pending_table.g_entry[6].entry_line[38]/SI
    input external delay 117.9 ps, port buffer 26.4 ps, required 153.3 ps

Routing took the scan inputs from the global route's 15 ps of hold to 6 ps in
the flow's own timing, and the ECO stage repaired only negative slack.

Fix: the ECO stage repairs hold below 10 ps, with 12 ps of margin.

pins2-1
-------

The same layout through the new ECO stage: 488 nets touched, 98 wires
rerouted, no router marker, flow hold from 6.0 to 12.2 ps. Sign-off
(``--only slack,electrical,drc,routing``) passed all four checks.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-final
     - route-pins-1
     - pins-full-1
     - pins2-1
   * - setup slack, worst mode at SS
     - +86.9 ps
     - +37.3 ps
     - +109.5 ps
     - +109.5 ps
   * - hold slack, worst mode at FF
     - +9.5 ps
     - +7.5 ps
     - +7.1 ps
     - +12.4 ps
   * - port-register skew, ``clk_core`` at SS
     - 19.2 ps
     - not run
     - 13.1 ps
     - not run
   * - output budget slack, worst at SS
     - not recorded
     - not recorded
     - +178.8 ps (``ing_ready``)
     - not recorded
   * - static drop, VDD
     - 1.58%
     - passed
     - 1.58% (11.1 mV)
     - not run
   * - decap
     - none
     - 10 pF (guessed values)
     - 110 pF
     - 110 pF
   * - DRC, router markers
     - 0, 0
     - not run, 0
     - 0, 0
     - 0, 0

Other results on these layouts:

- The header-to-filter channel (11.21 um, no pin facing it) used at most 32.8%
  of any layer's tracks in route-pins-1, against 25.7% in a payload channel
  and 28.7% in the filter channel (``scripts/channel_usage.tcl``). The plan's
  floorplan section now settles the channel on that result.
- The GDS read-back found nothing below M5 in the region from the keep-out to
  the north and east die edges on pins-full-1. On the frozen layout it had
  found one ``egr_addr[3]`` wire on M3 and M4 in the east margin and the
  placement blockage streamed as layer 31/0. The obstructions now reach the die
  edges and the GDS no longer carries the blockage.
- The netlist runs passed on pins2-1's final netlist: scan shift (16 chains of
  374), X, BIST replaying ``mbist.svf``, the TAP and ``WS_EXTEST`` SVF files,
  launch-on-capture (191,488 flop bits and 45,248 output bits), utilization
  54.4% less the keep-out and SLVT 3.3%. Launch-on-capture on pins-full-1's
  delays passed at SS and at FF.

Not run on these layouts: the whole sign-off with the finished bench, which
the record run and release-1.0 do.
