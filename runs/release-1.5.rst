release-1.5 to release-1.5d: make signoff of releases 1.5 and 1.6
=================================================================

Releases 1.5 and 1.6 are commit 769af39. Their RTL, constraints, flow settings
and layouts are those of commit e7a7cc4. The commits after it add
notice_hold_scope and three more tests to the sign-off's notices run, hand
mutants, the model probes and documents, and record the new bench figures.
Four runs of ``make signoff``, each in a fresh clone with an empty build
folder, built the layouts of both releases and release 1.3's, whose final DEF
the frozen checks of both read, found release 1.3's DEF at its released
checksum, judged the two releases side by side, one chain each with half the
processors, and wrote and read back both hand-offs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - release-1.5
     - e7a7cc4
     - 41 minutes, exit 0: SIGNOFF PASS on both; then ``--release`` on each
       alone: SIGNOFF PASS, ``signoff/pending`` empty
   * - release-1.5b
     - f6fff10 (models and documents added)
     - the same on a new machine with the sign-off command at 1.6d: 41
       minutes, exit 0, same DEFs and figures; ``--release`` on each: SIGNOFF
       PASS (935 s each)
   * - release-1.5c
     - 6443a44 (fuller notices run)
     - 29 of 30 on each: the record check found 17 new bench figures missing
       from ``runs/signoff.csv``. The sign-off's mutants rose to 29 of 30 and
       control 20 of 20 (before: 26 and 19). ``--release`` was not run
   * - record-bench-1
     - 6443a44
     - ``--only bench --record`` on each, which wrote the 17 figures (105 s
       and 121 s); no recorded figure changed
   * - release-1.5d
     - 769af39
     - 42 minutes, exit 0: SIGNOFF PASS on both (30 checks each), same DEFs
       and figures; then ``--release`` on each alone: SIGNOFF PASS (902 s and
       868 s), ``signoff/pending`` empty

The logs of release-1.5 were not kept, so this record quotes release-1.5b
for the figures and release-1.5d for the release.

Run release-1.5b repeated the same in a fresh clone of f6fff10, whose commits
after e7a7cc4 change only the protocol models and documents, on a new machine
with the sign-off command at version 1.6d. The protocol model runs (four
threads) went beside the chains for their first ten minutes::

    make signoff: sign-offs, netlist runs and hand-offs in 34 min, exit 0
    real    41m13.301s

    b898d36b8309952f2711f61f1d92b6886e33f7a3e6c29a4ea10abac94b258ce5  build/mend/final/srob.def
    c67ed34c1d22a53deeb3f1bfad5a10dd2052abc9aadf89baaae361e3ddd75575  build/mend_1g/final/srob.def
    build/grade/final/srob.def: OK

The layouts are those of run mend-route-2, which mend-full-3 and
mend-1g-full-3 recorded. The chains and the machine::

    signoff-release-1.5: passed at 15:04:32, 20 min
    SIGNOFF PASS srob-mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-release-1.6: passed at 15:06:29, 22 min
    SIGNOFF PASS srob-1g-lp-mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
    usage: 14:44:27 to 15:06:28 UTC, 45 samples, 15 processors
    usage: load (1 min) peak 22.9, mean 15.6
    usage: memory in use peak 21.8 GiB at 14:47:58, least available 25.4 GiB at 14:47:58

Both record checks passed (27 and 28 items), so every recorded figure equals
the rows of ``runs/signoff.csv`` that mend-full-3 and mend-1g-full-3 wrote.

.. list-table:: Sign-off figures (run release-1.5b)
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup, worst mode, SS
     - +139.7 ps (func, capture, bist, tap)
     - +44.6 ps (capture)
   * - hold, FF
     - +12.7 ps
     - +11.0 ps
   * - power at the workload
     - 108.64 mW, 264.1 nJ over 2,430.8 ns
     - 72.85 mW, 159.4 nJ over 2,188.0 ns
   * - energy per store (600 stores in the window)
     - 440.2 pJ
     - 265.6 pJ
   * - macros' share of the power
     - 100.28 mW
     - 63.53 mW
   * - static drop, ``VDD`` and ``VSS``
     - 1.58% (11.06 mV), 1.26% (8.82 mV)
     - 0.744% (5.205 mV), 0.605% (4.233 mV)
   * - mean ``clk_core`` arrival at the port registers, SS
     - 218.1 ps
     - 206.7 ps
   * - clock slew at TT, clock skew
     - 39.8 ps, 42.8 ps
     - 46.0 ps, 30.7 ps
   * - port-register skew
     - 27.0 ps
     - 16.5 ps
   * - synthesized and placed cells
     - 23,938 and 29,293
     - 23,441 and 29,459
   * - utilization less the keep-out, SLVT share
     - 54.6%, 4.5% (1,327)
     - 54.8%, 4.9% (1,458)
   * - wire length, vias
     - 273,777 um, 314,290
     - 280,444 um, 318,950
   * - router and deck violations
     - 0 and 0
     - 0 and 0
   * - coverage, lines and branches
     - 99.7% and 97.7%
     - 99.7% and 97.7%
   * - mutants, all and control
     - 86.7% and 95.0%
     - 86.7% and 95.0%
   * - bench, notice latency and stream
     - 8 edges worst; 3.0 cycles a store, 0 late, 630 allocates
     - 8 edges worst; 3.0 cycles a store, 0 late, 630 allocates

Each mode's worst setup and hold path is in ``release-1.5-paths.txt`` and
``release-1.6-paths.txt``, written by ``scripts/signoff_paths.py`` from the
reports of release-1.5b.

Netlist runs and own checks
---------------------------

Both chains ran the same netlist runs on their final netlists, at their own
clocks, with all passing::

    scan shift: 16 chains of 6018 flops passed both flushes
    xprop: 12 control outputs known in all 2104 samples after reset
    memory BIST: all 14 macros passed March C- and the write-mask pass
    SVF replay passed: 566 tdo bits compared
    SVF replay passed: 3178 tdo bits compared
    launch on capture: 2 modes, 32 patterns, 192576 flop bits and 45248 output bits compared, all equal
    loc period: the stretched u_release.r4_be[17] failed with clk_core at 1.0 ns and passed at 1.111 ns, and a stretch into its setup window failed the timing checks

Those lines are release 1.5's. Launch-on-capture ran zero-delay and on the
SDF at SS and at FF. Release 1.6's X run took 2,278 samples, and its period
test stretched the same register at 1.0 ns against 1.111 ns. Its own checks::

    PASS gate fanout: 24 macro clock pins, each behind its own gate and buffer
    VSS    4.233 mV  0.605 %  7.910 mV (1.13 %)  pass  at u_header_ram_0.u_macro
    PASS arrival: func SS clk_core mean 206.7 ps, -6.4 ps from the reference 213.1 ps (at most 10 ps)

and release 1.5's arrival check ``PASS arrival: func SS clk_core mean 218.1
ps, +5.0 ps``. Each check's bad input failed in the same chain (gate with a
second load, drop at the limit, a moved, missing and garbled arrival item).
The hand-offs of both read back (views, netlist, abstract, GDS, models, the
five mode SDCs), and ``make grade-abstract`` found both abstracts equal in
outline, pins, supply pins and obstructions to release 1.3's.

Release bars
------------

In release-1.5b and again in release-1.5d, ``signoff run
signoff/srob_mend.toml --release`` and then ``signoff run
signoff/srob_1g_lp_mend.toml --release`` ran alone on the build of that run's
``make signoff``, with ``signoff/pending`` empty. Release-1.5d::

    make signoff: sign-offs, netlist runs and hand-offs in 35 min, exit 0
    real    41m48.518s
    usage: load (1 min) peak 20.1, mean 15.6
    usage: memory in use peak 20.9 GiB at 17:12:06, least available 26.3 GiB at 17:12:06
    srob_mend --release exit 0 in 902 s
    SIGNOFF PASS srob-mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
    srob_1g_lp_mend --release exit 0 in 868 s
    SIGNOFF PASS srob-1g-lp-mend: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its sign-offs gave the figures of the table above, with the sign-off's
mutants at 29 of 30 and control mutants at 20 of 20 on each release, and the
17 bench figures of the fuller notices run equal to those that record-bench-1
wrote. The CI dry run ci-dry-13 ran beside its hand-offs and first
``--release`` run.

Not run or open
---------------

- With the older notices run (release-1.5b) the sign-off's mutants were 26 of
  30 and control 19 of 20, with four survivors in the allocate wait, which
  the fuller notices run now catches. The one survivor left is the inverted
  clock at pending-table entry 4's field gate, as in every release since
  1.0.
- The protocol model runs shared the machine with the chains of release-1.5b
  for their first ten minutes, and ci-dry-13 shared it with the end of
  release-1.5d, so those times are not those of an idle machine.
- Run release-1.5c was not taken to ``--release``, since its record check
  failed.
