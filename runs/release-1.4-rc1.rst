release-1.4-rc1: make signoff in a fresh clone, first release candidate
=======================================================================

The first release candidate of release 1.4, commit 6e46f54, fed the macro
clock gates through a BUFx8 each (lp-route-5). The branch feed of lp-route-7
superseded it, and release 1.4's release run is ``release-1.4.rst``. The
candidate was cloned into an empty folder with an
empty build folder, and ``make signoff`` ran there as one command, with nothing
moved during the run (15:12 to 16:37, 86 minutes, exit 0). It built the
layouts of all five releases, those of release 1.0 and its two ECOs in turn
at eight threads beside the 1 GHz grade's and release 1.4's at six, checked
the released DEFs, judged release 1.4 with its netlist runs beside the
sign-off, ran its own checks and wrote its hand-off with release 1.3's views.

The layouts are deterministic::

    daf6f8a46f872c054dfdaae0c2adebd28faa21bdee15e1f7a868ff2baa5b287b  build/srob/final/srob.def
    65a9889fbf816fe4d627d8aea33db7044a3f32cf237d67a745ec0c82cf80d1a0  build/eco/final/srob.def
    d36205f35e7096f29aff2b95c7f8e535d2596b551630f82c1d353f0013824ec0  build/metal/final/srob.def
    ff0b3e41f0ac74cdbe6e27694b00304d42336308205cd656e19c7b377717b55c  build/grade/final/srob.def
    3c1c1707900f34cb60e8c9a7380f0783be1413e125d4b421dfa1beb5af8d54f3  build/lp/final/srob.def

``make released-layouts-check`` found the first four equal to
``signoff/released_layouts.sha256``, and its bad twin failed on a changed
checksum.

The first four are the released DEFs of releases 1.0 to 1.3, and the fifth is
the layout of run lp-route-5, which lp-full-2 signed off.

Sign-off
--------

``signoff/srob_1g_lp.toml``, with the netlist runs beside it::

    PASS  frozen       4 of 4 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 567 s
    PASS  rtl          7 of 7 items passed, 1395 s
    PASS  power        5 of 5 items passed, 1410 s
    PASS  bench        17 of 17 items passed, 1568 s
    PASS  slack        105 of 105 items passed, 1627 s
    PASS  ir           2 of 2 items passed, 1910 s
    PASS  drc          3 of 3 items passed, 1952 s
    PASS  mutants      2 of 2 items passed, 2052 s
    PASS  clocks       55 of 55 items passed, 2882 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=4396.7 wire_length_um=2.805e+05 power_mw=72.888 period_ns=1
      setup_slack_ns=0.10413 hold_slack_ns=0.010683 ... store_rate_per_us=333.33 die_aspect_ratio=1.4
    SIGNOFF PASS srob-1g-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of run lp-full-2 on the same layout, and the record
check compared them with ``runs/signoff.csv``.

Netlist runs at 1 GHz
---------------------

On release 1.4's final netlist, with ``CORE_PERIOD_NS=1.0`` and
``AXI_PERIOD_NS=2.0`` passed to every bench::

    scan shift: 16 chains of 5984 flops passed both flushes
    xprop: 12 control outputs known in all 2278 samples after reset
    procedures: procedures/release-1.3 matches the generator
    memory BIST: all 14 macros passed March C- and the write-mask pass
    SVF replay passed: 566 tdo bits compared
    SVF replay passed: 3178 tdo bits compared
    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal
    PASS utilization: 54.5% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 1742 of 29215 cells are SLVT (6.0%), limit 35%

Launch-on-capture at 1.000 ns on the layout's delays at SS and at FF, each in
a folder of its own, gave the same closing line.

Own checks and hand-off
-----------------------

::

    PASS gate fanout: 24 macro clock pins, each behind its own gate and buffer
    lp-gate-fanout-bad: release 1.3's layout and a gate with a second load both fail
    VSS     0.61 %   4.28 mV   1.13 %  pass
    VDD     0.70 %   4.92 mV        -  not judged here
    PASS arrival: func SS clk_core mean 215.5 ps, +2.4 ps from the reference 213.1 ps (at most 10 ps)

The hand-off wrote release 1.3's views, then release 1.4's, and read both
back::

    PASS views: LEF, 6 timing models and the pin order agree
    PASS netlist: netlist, SDC, SPEF and chain list read back
    PASS lef: M1 to M4 open over the keep-out and the margin beside it, closed elsewhere; M5 to M9 closed
    PASS gds: one top cell of the abstract's size, with the macros, no unmapped layer, nothing below M5 in the open region
    PASS models: 6 models read, with clock tree paths on every clock
    PASS sdc func: standalone, every name found, no unconstrained endpoint
    wrote build/lp/handoff/test/srob_scan.stil: 16 chains, 5984 flops, lengths 374 ... 374
    PASS abstract compare: release 1.4 has the outline, pins, supply pins and obstructions of release 1.3

``signoff run signoff/srob_1g_lp.toml --release`` ran afterwards on the same
build with its own output folder. When this record was written it had passed 24 checks (bench, power, ir, mutants and gatesim among them) and had not yet given its verdict, which is therefore not recorded here.

Not run here: ``make signoff-all``, so releases 1.0 to 1.3 are shown by their
DEF checksums, and were last signed off whole in run release-1.3.
