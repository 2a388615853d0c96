release-1.3: make signoff in a fresh clone, four configurations
===============================================================

Release 1.3 is commit a036ba9. It was cloned into an empty folder with an empty
build folder. ``make signoff-layouts`` first built the four layouts at the
clone's first commit (5645981, whose build inputs are those of a036ba9): the
layouts of release 1.0 and its two ECOs in turn at eight threads, beside the
1 GHz grade's at six, in 10 minutes. The clone was then brought to a036ba9,
whose later commits change the grade's hand-off call and documents only, and
``make signoff`` ran there (277 minutes, 05:31 to 10:09, exit 0): it found every layout up to date,
judged release 1.0, 1.1, 1.2 and the grade one sign-off at a time with their
netlist runs, and wrote and read back the hand-off views and tester's files of
all four. ``signoff run signoff/srob_1g.toml --release`` then ran on the same
build with its own output folder, while the grade's netlist runs and the
hand-off were still going.

The layouts are deterministic::

    daf6f8a46f872c054dfdaae0c2adebd28faa21bdee15e1f7a868ff2baa5b287b  build/srob/final/srob.def
    65a9889fbf816fe4d627d8aea33db7044a3f32cf237d67a745ec0c82cf80d1a0  build/eco/final/srob.def
    d36205f35e7096f29aff2b95c7f8e535d2596b551630f82c1d353f0013824ec0  build/metal/final/srob.def
    ff0b3e41f0ac74cdbe6e27694b00304d42336308205cd656e19c7b377717b55c  build/grade/final/srob.def

The first three are the final DEFs of releases 1.0, 1.1 and 1.2, and the
fourth is the layout of run grade-route-4, which grade-full-2 signed off.

Sign-off
--------

Releases 1.0, 1.1 and 1.2 gave the verdicts of release-1.2::

    SIGNOFF PASS srob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srob-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS srob-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade, ``signoff/srob_1g.toml``::

    PASS  frozen       4 of 4 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  bench        17 of 17 items passed, 736 s
    PASS  slack        105 of 105 items passed, 883 s
    PASS  power        5 of 5 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 1419 s
    PASS  drc          3 of 3 items passed, 1437 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=4443.6 wire_length_um=2.8507e+05 power_mw=120.94 period_ns=1
      setup_slack_ns=0.055976 hold_slack_ns=0.011071 ... store_rate_per_us=333.33 die_aspect_ratio=1.4
    SIGNOFF PASS srob-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run::

    SIGNOFF PASS srob-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``signoff/pending`` empty, in 20 minutes.

Every figure equals that of run grade-full-2 on the same layout. The frozen
check kept ports, pins, pin order and outline of release 1.2's final DEF with
no exception. ``release-1.3-paths.txt`` gives the worst setup and hold path of
each mode. The worst setup path is a scan input, ``scan_in[1]`` to a
device-port wrapper cell in capture (+56.0 ps at SS, its budget half the core
period), and the worst functional one ``scan_in[0]`` to the ingress valid
wrapper cell (+85.7 ps); hold is +11.1 ps at FF.

Netlist runs at the grade's clocks
----------------------------------

On the grade's final netlist, with ``CORE_PERIOD_NS=1.0`` and
``AXI_PERIOD_NS=2.0`` passed to every bench::

    scan shift: 16 chains of 5984 flops passed both flushes
    xprop: 12 control outputs known in all 2278 samples after reset
    procedures: procedures/release-1.3 matches the generator
    memory BIST: all 14 macros passed March C- and the write-mask pass
    SVF replay passed: 566 tdo bits compared
    SVF replay passed: 3178 tdo bits compared
    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal
    PASS utilization: 54.8% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 2064 of 29970 cells are SLVT (6.9%), limit 35%

Launch-on-capture with launch to capture at 1.000 ns on the layout's delays,
written from the final DEF and SPEF at SS and at FF, each in a folder of its
own::

    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal
    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal

Own checks of the grade
-----------------------

``make grade-signoff`` also timed release 1.2's final database at the grade's
constraints (the same figures as grade-screen-1) and ran the grade's own
checks on this run's sign-off report::

    func: 15612 setup endpoints at SS, worst 17.1 ps; 15518 hold endpoints at FF, worst 12.9 ps
    VSS     1.01 %   7.07 mV   1.13 %  pass
    VDD     1.25 %   8.73 mV        -  not judged here
    grade-ir-rails-bad: VSS passes at its limit, and fails over it, without its percentage and without its log
    grade-clock-arrival-bad: the moved mean, the missing item, the garbled item and the missing models all fail
    PASS arrival: func SS clk_core mean 215.3 ps, +2.2 ps from the reference 213.1 ps (at most 10 ps)

The hand-off of all four read back, and the grade's abstract was compared
with release 1.2's of the same run::

    PASS lef: M1 to M4 open over the keep-out and the margin beside it, closed elsewhere; M5 to M9 closed
    PASS gds: one top cell of the abstract's size, with the macros, no unmapped layer, nothing below M5 in the open region
    PASS models: 6 models read, with clock tree paths on every clock
    make --no-print-directory grade-clock-arrival grade-abstract grade-abstract-bad grade-tables \
    PASS abstract compare: release 1.3 has the outline, pins, supply pins and obstructions of release 1.2
    grade-abstract-bad: the moved pin and the wider obstruction both fail

Before and after
----------------

.. list-table:: Release 1.2 against the grade (runs release-1.2 and release-1.3)
   :header-rows: 1

   * - figure
     - release 1.2 (900 MHz)
     - release 1.3 (1 GHz)
   * - worst setup slack (WNS), all modes at SS
     - +158.3 ps
     - +56.0 ps
   * - total negative slack (TNS)
     - none, not reported by the sign-off
     - none, not reported by the sign-off
   * - worst hold slack
     - +12.9 ps
     - +11.1 ps
   * - placed cells
     - 28,992
     - 29,970
   * - cell area
     - 4,435.9 um2
     - 4,443.6 um2
   * - utilization (floorplan check, core less keep-out)
     - 54.7%
     - 54.8%
   * - SLVT share of the cells
     - 4.5%
     - 6.9%
   * - workload power (TT)
     - 108.9 mW
     - 120.9 mW
   * - drop, VDD (limit)
     - 1.58% (2.4%)
     - 1.25% (1.48%)
   * - drop, VSS (limit)
     - 1.26% (2.4%)
     - 1.01% (1.13%, own check)
   * - mean ``clk_core`` arrival at the port registers, SS
     - 213.8 ps (213.1 ps at release 1.0)
     - 215.3 ps

.. list-table:: Workload power as the sign-off splits it (TT, ``test=workload``)
   :header-rows: 1

   * - figure
     - release 1.2 (900 MHz)
     - release 1.3 (1 GHz)
   * - internal
     - 63.22 mW
     - 70.29 mW
   * - switching
     - 3.83 mW
     - 4.28 mW
   * - leakage
     - 1.84 mW
     - 1.85 mW
   * - clock
     - 1.97 mW
     - 2.09 mW
   * - sequential
     - 3.77 mW
     - 4.11 mW
   * - combinational
     - 2.87 mW
     - 3.40 mW
   * - macros
     - 100.28 mW
     - 111.33 mW
   * - total
     - 108.89 mW
     - 120.94 mW
   * - workload window
     - 2,430.8 ns
     - 2,188.0 ns
   * - energy in the window
     - 264.7 nJ
     - 264.6 nJ
   * - energy per store (600 stores in the window)
     - 441.1 pJ
     - 441.0 pJ

The rows are the sign-off's figures as it reports them. They are not a
partition of the total, so they do not add up to it. The energy per store is
the same in both grades, and the power grows with the clock.

What was not run or is open
---------------------------

- The four layouts were built by ``make signoff-layouts`` at the clone's first
  commit and judged by ``make signoff`` after the clone was brought to
  a036ba9, in one build folder that started empty. Commit bfae647's and later
  changes touch no build input. A later commit lets ``make handoff`` call the
  grade's hand-off, which this run called as ``make grade-handoff``.
- The grade's hand-off compared its tables with release 1.2's sign-off of the
  same run (``build/signoff/metal``).
- The launch-on-capture period test (loc-period-bad-1) ran on release 1.2's
  netlist, not the grade's, and by hand.
- The simulator counted two timing-check violations in the 1.000 ns runs at
  FF without naming them (loc-period-bad-1); every compared bit was equal.
- The grade sits 0.2 points under the top of the utilization band.
