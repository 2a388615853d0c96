release-1.4: make signoff in a fresh clone, five releases side by side
======================================================================

Release 1.4 is commit 84405ba. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` ran there as one command, with nothing
moved during the run (19:28 to 22:26, 178 minutes, exit 0)::

    make signoff: sign-offs, netlist runs and hand-offs in 165 min, exit 0

It built the layouts of all five releases in 13 minutes (release 1.0 and its
two ECOs in turn at eight threads, beside the 1 GHz grade and release 1.4 at
six), checked the released DEFs, judged the five releases side by side, one
chain each, and then wrote the hand-off views and tester's files of all five
in turn (37 minutes).

The layouts are deterministic::

    daf6f8a46f872c054dfdaae0c2adebd28faa21bdee15e1f7a868ff2baa5b287b  build/srob/final/srob.def
    65a9889fbf816fe4d627d8aea33db7044a3f32cf237d67a745ec0c82cf80d1a0  build/eco/final/srob.def
    d36205f35e7096f29aff2b95c7f8e535d2596b551630f82c1d353f0013824ec0  build/metal/final/srob.def
    ff0b3e41f0ac74cdbe6e27694b00304d42336308205cd656e19c7b377717b55c  build/grade/final/srob.def
    1468a73dbe981a4c14b45e9a8bc9462f868cd64f21ebc925447f2bdec0982492  build/lp/final/srob.def

``make released-layouts-check`` found the first four equal to
``signoff/released_layouts.sha256`` (its bad twin failed on a changed
checksum). The fifth is the layout of run lp-route-7, which lp-full-3 signed
off.

Five chains side by side
------------------------

Each chain ran its release's whole sign-off with three jobs (a fifth of the
15 processors), its netlist runs with two simulator threads each, and its own
checks, logging to ``build/signoff/signoff-release-N.log``::

    signoff-release-1.4: passed at 21:18:48, 97 min
    SIGNOFF PASS srob-1g-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-release-1.0: passed at 21:36:45, 115 min
    SIGNOFF PASS srob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-release-1.2: passed at 21:36:51, 115 min
    SIGNOFF PASS srob-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-release-1.1: passed at 21:37:53, 116 min
    SIGNOFF PASS srob-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-release-1.3: passed at 21:49:29, 128 min
    SIGNOFF PASS srob-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five started at 19:41. The sampler logged the machine every 30 s over the
chains (``build/signoff/usage.log``)::

    usage: 19:40:58 to 21:49:05 UTC, 257 samples, 15 processors
    usage: load (1 min) peak 29.4, mean 13.1
    usage: memory in use peak 35.9 GiB at 20:39:03, least available 11.3 GiB at 20:39:03

So the chains kept the 15 processors busy on average (mean load 13.1) and used
at most 35.9 of 47 GiB. The load went over the processors at the peak, since
the sign-off's own steps start tools with threads of their own; the timing
audits at the end of each sign-off run one session at a time, and the load
fell to about 5 then. The five chains took 128 minutes side by side. They
were not run one after another here: release-1.3's ``make signoff`` judged
four of them in turn in 277 minutes, with the hand-offs.

Every figure equals the record of its configuration in ``runs/signoff.csv``
(the record check passed in all five). Release 1.4's sign-off::

    PASS  frozen       4 of 4 items passed, 403 s
    PASS  equiv        6 of 6 items passed, 501 s
    PASS  power        5 of 5 items passed, 2091 s
    PASS  rtl          7 of 7 items passed, 2404 s
    PASS  ir           2 of 2 items passed, 2851 s
    PASS  bench        17 of 17 items passed, 3111 s
    PASS  slack        105 of 105 items passed, 4028 s
    PASS  drc          3 of 3 items passed, 4433 s
    PASS  gatesim      24 of 24 items passed, 4447 s
    PASS  mutants      2 of 2 items passed, 4589 s
    PASS  clocks       55 of 55 items passed, 5807 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srob-1g-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Netlist runs and own checks
---------------------------

In each chain, on that release's final netlist (releases 1.3 and 1.4 with
``CORE_PERIOD_NS=1.0`` and ``AXI_PERIOD_NS=2.0``): scan shift through 16
chains, X, BIST of all 14 macros through the TAP, TAP and ``WS_EXTEST``
replays, and launch-on-capture zero-delay and on the layout's delays at SS and
FF. Release 1.4's lines::

    scan shift: 16 chains of 5984 flops passed both flushes
    xprop: 12 control outputs known in all 2278 samples after reset
    memory BIST: all 14 macros passed March C- and the write-mask pass
    SVF replay passed: 566 tdo bits compared
    SVF replay passed: 3178 tdo bits compared
    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal
    PASS utilization: 54.4% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 1721 of 28886 cells are SLVT (6.0%), limit 35%

Every run on the layout's delays (SS and FF in all five releases, and the
period runs at 1.000 and 1.111 ns of releases 1.3 and 1.4) ended with
``timing checks: no violation`` and the simulator's count of 0. The stretch
into the capture window, the timing checks' bad input, gave 1 (release 1.3)
and 14 (release 1.4) unexplained setup violations on the stretched flop, each
named, and failed as it must. The period test on the 1 GHz netlists::

    loc_netlist_period_short: clk_core at 1.0 ns, 6 misses, all of u_release.r4_be[17]       (release 1.3)
    loc_netlist_period_short: clk_core at 1.0 ns, 9 misses, all of u_release.r4_be[0]        (release 1.4)
    loc period: the stretched ... failed with clk_core at 1.0 ns and passed at 1.111 ns, and a stretch into its setup window failed the timing checks

Release 1.4's own checks::

    PASS gate fanout: 24 macro clock pins, each behind its own gate and buffer
    lp-gate-fanout-bad: release 1.3's layout and a gate with a second load both fail
    gated paths: every class constrained and met in func, bist at SS and FF
    lp-gated-paths-bad: a negative slack fails
    VSS    4.276 mV  0.611 %  7.910 mV (1.13 %)  pass  at u_header_ram_0.u_macro
    PASS arrival: func SS clk_core mean 215.2 ps, +2.1 ps from the reference 213.1 ps (at most 10 ps)

Release 1.3's VSS check read 7.075 mV against 7.910 mV, and its copy at the
limit passed while the copy at 7.92 mV failed.

Hand-off
--------

The hand-offs of releases 1.0, 1.1, 1.2 and 1.3 and then release 1.4 were
written and read back (views, netlist, SDC, SPEF, LEF, GDS, six timing models
each written in a session of its own corner, five SDCs, STIL and SVF). Release
1.4's abstract compare::

    PASS abstract compare: release 1.4 has the outline, pins, supply pins and obstructions of release 1.3

and the ``clk_core`` clock tree of the func models, release 1.3 against 1.4:
SS 171.3 to 251.9 against 181.0 to 234.0 ps, TT 127.5 to 189.9 against 133.7
to 178.3 ps, FF 103.0 to 155.7 against 105.4 to 147.6 ps.

Release run
-----------

``signoff run signoff/srob_1g_lp.toml --release -j 12`` ran alone on the same
build afterwards, with its own output folder (22:28 to 22:46, 18 minutes,
exit 0)::

    PASS  frozen       4 of 4 items passed, 146 s
    PASS  slack        105 of 105 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  bench        17 of 17 items passed, 748 s
    PASS  gatesim      24 of 24 items passed, 796 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  power        5 of 5 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  clocks       55 of 55 items passed, 1118 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=4380.2 wire_length_um=2.8047e+05 power_mw=72.77 period_ns=1
      setup_slack_ns=0.077606 hold_slack_ns=0.011506 ... store_rate_per_us=333.33 die_aspect_ratio=1.4
    SIGNOFF PASS srob-1g-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``signoff/pending`` empty. Its figures equal those of lp-full-3 and of the
chain's sign-off. The mutants check's one survivor is the known one, an
inverted clock at pending-table entry 4's field gate.

