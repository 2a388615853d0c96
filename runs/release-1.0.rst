release-1.0: make signoff in a fresh clone
==========================================

Release 1.0 is commit 2450ba9. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` ran as a new user would run it, at the
default 8 threads and ``-j 8``: synthesis from the RTL, the layout to GDS (6
minutes), the whole sign-off (27.5 minutes), the netlist runs on the final
netlist, launch-on-capture on the final layout's delays at SS and FF, and the
hand-off views with the tester's files. ``signoff run signoff/srob.toml
--release`` then ran on the same build. The flow is deterministic: the final
DEF has the same checksum (``daf6f8a4...``) as the layout of run
signoff-closure, and every sign-off figure is equal.

Sign-off
--------

::

    PASS  lvs          7 of 7 items passed
    PASS  slack        105 of 105 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       55 of 55 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS srob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run (``--release``, its own output folder) gave the same verdict
with the release bars applied and ``signoff/pending`` empty::

    SIGNOFF PASS srob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release-1.0
     - signoff-final (before closure)
   * - setup slack, worst mode, SS
     - at least 0
     - +109.5 ps
     - +86.9 ps
   * - hold slack, worst mode, FF
     - at least 0
     - +12.4 ps
     - +9.5 ps
   * - port-register skew, ``clk_core`` func at SS
     - at most 55.5 ps
     - 13.1 ps
     - 19.2 ps
   * - worst output budget slack at SS
     - at least 0
     - +178.3 ps (``ing_ready``)
     - not recorded
   * - clock slew at TT
     - at most 60 ps
     - 36.1 ps
     - 33.6 ps
   * - static drop at the workload power (108.7 mW)
     - at most 2.4%
     - 1.58% VDD, 1.26% VSS
     - 1.58% VDD
   * - die area, goal
     - at most 20,120 um2
     - 20,119.7 um2
     - 20,119.7 um2
   * - die width over height, goal
     - 1.395 to 1.405
     - 1.400
     - 1.400
   * - router and DRC violations
     - 0
     - 0 and 0
     - 0 and 0
   * - cells
     - 50,000 planned
     - 23,279 synthesized, 28,495 placed
     - 23,279, 27,719
   * - coverage, lines and branches
     - at least 90%
     - 99.7%, 97.6%
     - 99.7%, 97.6%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Hold is 2.9 ps better and setup 22.6 ps better than signoff-final. The paths
that set them are in ``release-1.0-paths.txt``: setup at SS on the carry chain
of a CSR event counter (``u_csr.count[4][0]`` to ``count[4][31]``) in func,
capture, bist and tap, and the reset bound to ``egr_active`` in shift; hold at
FF on a scan shift path from ``u_slot_table.ready[44]`` to the SI pin of
``u_release.r3_be[60]`` in every mode.

Netlist runs and hand-off
-------------------------

Every run passed on the final netlist of the release build:

::

    scan shift: 16 chains of 5984 flops passed both flushes
    xprop: 12 control outputs known in all 2104 samples after reset
    memory BIST: all 14 macros passed March C- and the write-mask pass
    SVF replay passed: 566 tdo bits compared
    SVF replay passed: 3178 tdo bits compared
    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal
    PASS utilization: 54.4% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 947 of 28495 cells are SLVT (3.3%), limit 35%

Launch-on-capture ran three times: zero-delay, and on SDF written from the
final SPEF at SS and at FF, with the simulator's timing checks. All three
compared the same bits and found them equal. The hand-off was written and read
back:

::

    PASS views: LEF, 6 timing models and the pin order agree
    PASS netlist: netlist, SDC, SPEF and chain list read back
    PASS lef: M1 to M4 open over the keep-out and the margin beside it, closed elsewhere; M5 to M9 closed
    PASS gds: one top cell of the abstract's size, with the macros, no unmapped layer, nothing below M5 in the open region
    PASS models: 6 models read, with clock tree paths on every clock
    PASS sdc func: standalone, every name found, no unconstrained endpoint

with the same ``PASS sdc`` line for shift, capture, bist and tap, and the
tester's files (``srob_scan.stil`` with 16 chains of 374, the eight SVF files
and the ``WS_EXTEST`` pin pattern) in ``handoff/test/``. The whole ``make signoff`` took 60 minutes of wall
time. The bad inputs of the netlist runs and of the hand-off were run on the
same layout in runs procedures-bad-1 and handoff-final, not in this build.

Not run
-------

- No ATPG: the launch-on-capture patterns are random, so no fault coverage is
  measured.
- The BIST, TAP and ``WS_EXTEST`` runs are zero-delay.
- No top placed or timed the block's views; the read-backs load them as a top
  would.
- No dynamic drop analysis.
