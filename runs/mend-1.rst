mend-bench-1 to mend-full-3: the allocate wait of releases 1.5 and 1.6
======================================================================

Releases 1.2 to 1.4 release nothing while an allocate notice stands at the head
of the notice queue, whatever its line. The filter drives ``alloc_hold`` from
the head alone, and R0 takes ``~alloc_hold``. A lone allocate of an unused line
therefore holds a store of another line for up to 7 cycles, and a device that
allocates on every credit holds release most of the time. Releases 1.5 (900
MHz, on release 1.2) and 1.6 (1 GHz, on release 1.4) carry the mend as
``mend/rtl.patch`` and are laid out anew from their patched RTL.

The failure (mend-bench-1)
--------------------------

The latency tests of ``mend/tb.patch`` on the RTL of releases 1.2 and 1.4
(``make mend-bench-old``), at 1.111 ns and 1.000 ns, with the same figures on
both::

    notice_latency offset +0: write 8 edges after the last flit ...
    notice_latency offset +1: write 15 edges after the last flit ...
    notice_latency offset +7: write 9 edges after the last flit ...
    notice_latency offset +8: write 8 edges after the last flit ...
    FIGURE notice_stream_cycles_per_store 12.307
    FIGURE notice_stream_flit_to_egress_edges 14343
    FIGURE notice_stream_late_stores 325

The allocate is sampled at edge N. A store whose last flit transfers at N+1 to
N+7 leaves 15 down to 9 edges after it. With 1,500 stores streaming against a
device that allocates on every credit (2,374 allocates and 327 evicts), the
128 slots fill, ``ing_ready`` is low for 13,960 cycles and the stores take 12.3
cycles each.

First form, not built (mend-route-1, mend-full-1)
-------------------------------------------------

The first patch let release run, sent a started allocate back to wait when a
store looked up its line between its start and its write, and stopped release
once an allocate had stood 32 cycles at the head. Both layouts routed (SS setup
+108.5 ps and +49.9 ps, FF hold +11.9 ps and +7.3 ps in the flow), and release
1.5's sign-off passed every check it ran but the design check, which allows 12
bench runs and found 14 (the two latency tests had runs of their own).

The plan was then read against the requirements, and the reading found that
stores of the allocated line, one in three, keep the allocate from ever
finding a quiet window. The 32-cycle stop then holds a store of another line
with no hit for 17 cycles (design review, N2). The Murphi models were brought to
this form in the meantime and passed, with the stop and the abort each shown
by a fault, but the form was dropped.

Second form (mend-route-2)
--------------------------

The allocate waits only for pending entries of its line made before it reached
the head, and release stops only while it does. Stores of the line are not
held: one that misses passes, and every notice credit is held back two cycles
so that its egress write is sampled one edge before the device sees the
credit. Entries made for the line while the allocate is at the head, or before
its credit has been counted out, send their invalidation after the credit. A
ready notice takes turns with the clears, so hits on other lines cannot hold it
back. A second reading of the plan (N7 to N12) fixed the membership of an entry
in the wait or the hold at its R4 cycle, and the hold's end after the credit's
output register.

The two layouts, from commit 6031565 (release 1.5 at 900 MHz with release 1.2's
pins and release 1.1's spare clusters, release 1.6 with release 1.4's
settings):

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - release 1.5
     - release 1.6
   * - final DEF
     - ``b898d36b...``
     - ``c67ed34c...``
   * - global route overflow, last pass
     - 11
     - 29
   * - global route setup, hold
     - +95.3 ps, +15.0 ps
     - +38.8 ps, +10.0 ps
   * - routed setup at SS, hold at FF
     - +106.0 ps, +9.9 ps
     - +39.9 ps, +4.9 ps
   * - router markers
     - 0
     - 0

The sign-off of both with every check but coverage, mutants and record
(mend-full-2) gave 27 passed each, with:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.5
     - release 1.2
     - release 1.6
     - release 1.4
   * - setup, all modes, SS
     - +139.7 ps
     - +158.3 ps
     - +44.6 ps
     - +77.6 ps
   * - hold, FF
     - +12.7 ps
     - +12.9 ps
     - +11.0 ps
     - +11.5 ps
   * - workload power
     - 108.64 mW
     - 108.89 mW
     - 72.85 mW
     - 72.77 mW
   * - static drop, VDD
     - 1.58%
     - 1.58%
     - 0.74% (5.20 mV)
     - 0.70% (4.92 mV)
   * - clock slew at TT
     - 39.8 ps
     - 36.1 ps (release 1.0, tree kept)
     - 46.0 ps
     - 36.4 ps
   * - ``clk_core`` arrival at the port registers, SS
     - 218.1 ps
     - 213.1 ps
     - 206.7 ps
     - 215.2 ps

Release 1.2's figures are those of a metal ECO on release 1.0's tree, and
release 1.6 has the same settings as release 1.4 but a new synthesis and
placement, so the setup margin moved by 33 ps between two layouts that both
close. Release 1.6's clock slew at TT is set by a merge data register behind
its clock gate (45.97 ps against 60 ps).

Tests and mutants (mend-bench-2)
--------------------------------

``make mend-bench`` runs seven tests on both releases at their periods, and all
pass. ``make mend-bench-old`` runs the five that the old rule must fail on
releases 1.2 and 1.4, and all fail with their expected misses:

.. list-table::
   :header-rows: 1

   * - test
     - releases 1.5 and 1.6
     - releases 1.2 and 1.4
   * - notice_latency
     - 8 edges at every offset from -8 to +12
     - 15 to 9 edges at +1 to +7
   * - notice_stream
     - 3.000 cycles a store, at most 8 edges, 630 allocates
     - 12.307 cycles a store, 325 stores late
   * - notice_same_line
     - misses at -8 to +4 leave at least one edge before the credit; hits at
       +5 to +12 invalidate 14 to 19 edges after the notice, after the credit
     - the store at +1 is held and then hits
   * - notice_line_mix
     - one store in three to an allocating line: 3.000 cycles a store, cold
       stores at most 8 edges, 255 allocates
     - 184 of 400 cold stores late, 26.8 cycles a store
   * - notice_deferred
     - 22 invalidations after the credit, the closest 2 edges after it; 22
       fills dropped; entries from 4 cycles before the head waited for
     - parity offsets -3 to 0 waited for instead of held
   * - notice_pending
     - release stopped 67 cycles with an acknowledge time of 63
     - passes (not run there)
   * - notice_clears
     - 161 allocates against 160 hits, worst credit 36 edges after its notice
     - passes (not run there)

The notices run of the sign-off's bench takes notice_latency and
notice_stream after its own (``+notice_rate``), so the sign-off judges them in
Verilator too, within its limit of twelve runs. ``make mend-mutants`` catches
13 of 13 hand mutants of the change on release 1.5, among them the hold-back
removed or cut to one cycle, the hold removed, held entries counted in the
wait, the stop removed or put back on every allocate, and clears always first
(notice_clears then saw an allocate wait 754 edges). ``make mend-mutants-bad``
shows that the runner fails on an equivalent mutant. ``make
mend-1g-gate-proof`` proves release 1.6's 24 gate enables, where
``alloc_hold`` now carries the new stop.

Not checked: the tests run one seed each, ``notice_same_line`` with the
shortest fill, and release 1.6 is not mutated. Four checks of the tests were
never seen failing on a bad input (a late missed store in notice_same_line,
cold-line invalidations in notice_line_mix, the credit bound of notice_pending
and its commit count in notice_clears).
