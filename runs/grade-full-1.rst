grade-full-1: first whole sign-off of the 1 GHz grade
=====================================================

The first layout of the grade (run grade-route-1) was built from
the RTL in 4 min 36 s at six threads: synthesis at 1,000 ps (23,817 cells),
release 1.2's pin shapes, M7 straps 2.4 um wide every 8.64 um and M6 straps
0.576 um, release 1.1's spare clusters placed after global placement, and
110 pF of decap. The flow closed at +88.3 ps setup and +12.9 ps hold, with no
router marker. The floorplan check passed with 54.9% of the free core.

``signoff run signoff/srob_1g.toml`` (48 min beside other work) failed on two
checks::

    FAIL  drc          3 of 4 items passed, 1846 s
            fail rule/M7.W.2: 30 of 'Max. horizontal width of M7 : 640nm' at (33.43, 60.40) in srob, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for srob-1g: run once with --record, and commit it
    figures: ... power_mw=121.17 period_ns=1 setup_slack_ns=0.09971 hold_slack_ns=0.012915 ... store_rate_per_us=333.33
    SIGNOFF FAIL srob-1g (not signed off): 28 passed; failed: drc, record; ...

Everything else passed: frozen (ports, pins, pin order and outline of release
1.2), equivalence, the bench at 1,000 ps, every mode at SS, TT and FF (setup
+99.7 ps, hold +12.9 ps), power (121.2 mW against 108.9 mW of release 1.2) and
the drop (1.30% on VDD, 0.95% on VSS). The mean ``clk_core`` arrival at the
1,000 port registers was 215.6 ps at SS.

The deck allows M7 no wider than 0.64 um, so M7 was drawn as straps of 0.6 um
every 2.16 um, the same share of M7 for each net (grade-ir-1). The record rows
come from the next whole run, made with ``--record``.
