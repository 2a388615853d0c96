release-1.1: make signoff in a fresh clone, both releases
=========================================================

Release 1.1 is commit 9bf5f94. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` ran at the default 8 threads and
``-j 8``: release 1.0 from its RTL to GDS and its whole sign-off, its netlist
runs and launch-on-capture on its layout's delays at SS and FF; then release
1.1, the ECO on release 1.0's final database, with its whole sign-off, netlist
runs and launch-on-capture; then the hand-off views and the tester's files of
both. ``signoff run signoff/srob_eco.toml --release`` then ran on the same
build, with its own output folder, while the ECO's netlist runs and the
hand-off were still going.
``make signoff`` took 123 minutes and ended with exit 0, and the release run
passed.

Both layouts are deterministic. Release 1.0's final DEF has the checksum of
release 1.0 (``daf6f8a4...``), and its sign-off figures equal those recorded
for it. The ECO's final DEF (``65a9889f...``) equals that of run eco-full-1 in
the working tree.

Sign-off of release 1.0
-----------------------

::

    PASS  slack        105 of 105 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS srob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of release 1.1
-----------------------

::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 11 changes
            note: placement: frozen.except allows 1324 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        105 of 105 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        12 of 12 items passed
    PASS  record       20 of 20 items passed
    figures: synth_cells=23640 cell_area_um2=4435.9 wire_length_um=2.8276e+05 power_mw=108.89
      setup_slack_ns=0.15829 hold_slack_ns=0.012873 die_area_um2=20120 die_aspect_ratio=1.4
    SIGNOFF PASS srob-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run::

    SIGNOFF PASS srob-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``release-1.1-paths.txt`` gives the worst setup and hold path of each mode,
written by ``scripts/signoff_paths.py`` from this run's reports. The worst
setup path is no longer a counter: it runs from ``u_pending_table.valid[15]``
to a device port wrapper cell at +158.3 ps, and the counters' worst is +158.9
ps in the flow's timing (``make eco-paths``). Hold is set by the same scan
shift path as in release 1.0, +12.9 ps at FF.

Goals of release 1.1
--------------------

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - release-1.1
   * - cells added
     - at most 1,900
     - 1,821
   * - cells removed
     - at most 1,550
     - 1,324
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 5,000
     - 4,047
   * - setup slack
     - at least +109.5 ps
     - +158.3 ps
   * - hold slack
     - at least +12.4 ps
     - +12.9 ps

Netlist runs
------------

The same runs passed on both final netlists. On release 1.1 (``build/eco``),
with the patched RTL as the reference of launch-on-capture and the counters
loaded with all ones in odd patterns (all ones less one in every fourth)::

    scan shift: 16 chains of 5984 flops passed both flushes
    xprop: 12 control outputs known in all 2104 samples after reset
    memory BIST: all 14 macros passed March C- and the write-mask pass
    SVF replay passed: 566 tdo bits compared
    SVF replay passed: 3178 tdo bits compared
    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal
    PASS utilization: 54.7% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 1316 of 28992 cells are SLVT (4.5%), limit 35%
    layout figures: all targets met

Launch-on-capture also passed on the ECO layout's SDF at SS and at FF (all
equal), as it did on release 1.0's. Release 1.0's runs printed the lines of
release-1.0, with 28,495 cells and 947 SLVT (3.3%).

Hand-off
--------

The hand-off of both releases read back (``PASS views``, ``netlist``,
``lef``, ``gds``, ``models`` and ``sdc`` of all five modes). The abstract,
pin order and chain list of release 1.1 are the same files as release 1.0's.
The constraint read-back of release 1.1 names the eleven spare flops as its
only unclocked registers::

    as read: 11 spare flops with their clock pins tied low
    netlist: worst setup slack 118.0 ps at SS with the hand-off SDC and SPEF

Not run
-------

- The counter bench and its mutants are not part of ``make signoff``; CI runs
  them on every change (run counters-1 and ci-dry-5 in ``runs/``).
