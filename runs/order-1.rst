order-1: notices wait for the clears of their set
=================================================

Releases 1.5 and 1.6 as signed off at commit 769af39 set ``ERROR`` bit 3 when a
device that follows its rules drops a line on an invalidation and at once
allocates another line of the same set into the freed way. A ready notice took
turns with every clear, also with clears requested before the notice was
sampled. An entry's clear is requested when the entry is allocated, before its
invalidation is sent, so the allocate into the freed way always arrives after
that clear was requested, and its turn could put its write first. The
allocate then read the way still valid with the dropped line, set bit 3 and
overwrote it, and the clear found another tag and was ignored. The filter
ended up right. Releases 1.0 to 1.4 serve every clear ahead of every notice and
always write that clear first.

Fix
---

Each of the four notice-queue entries keeps a note, one bit for each
pending-table entry, of the entries of its filter set (line bits ``[9:0]``)
whose clears wait when the notice is sampled. A bit drops when its clear
starts. The head notice is not ready while its note holds a waiting clear, and
the clear select then takes a noted clear first. Other clears still take turns
with a ready notice. A ready notice therefore waits for at most its noted
clears, at most ``PENDING_ENTRIES``, and one more clear. The change is in
``mend/rtl.patch`` for both releases and costs 64 flops beside the notice queue
and a 10-bit compare in each of the 16 table entries.

Layouts
-------

order-route-1 laid out both releases anew from the new RTL with the settings
of run mend-route-2:

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - release 1.5
     - release 1.6
   * - global route overflow, last pass
     - 18
     - 63
   * - global route setup, hold
     - +98.1 ps, +15.0 ps
     - +44.2 ps, +10.2 ps
   * - routed setup at SS, hold at FF
     - +104.1 ps, +13.3 ps
     - +51.9 ps, +9.7 ps
   * - router markers
     - 0
     - 0
   * - final DEF
     - ``21c8807d...``
     - ``125652b7...``

A sign-off of both with the logic, layout, timing and deck checks (order-phys-1, four
jobs each) passed all 22 on each. Our own check of the mean ``clk_core`` arrival
at the port registers then failed on release 1.6::

    MISS arrival: func SS clk_core mean 228.3 ps, +15.2 ps from the reference 213.1 ps (at most 10 ps)

Release 1.5 gave 208.3 ps (-4.8 ps). The tree of release 1.6 had grown a
level: path depth 6 to 7 against 5 to 6 in release 1.6's tree of commit
769af39 (rebuilt to the clock tree stage for this comparison), latency 224.8 to
239.9 ps against 199.2 to 224.9 ps. Its eight level-3 buffers stood side by
side near (36, 63) um, each driving a single buffer, where the old tree spread
them over the core and each drove six leaves. The new RTL adds 64 flops (the
notes) to the clock's sinks, 6,015 against 5,951, and the placement changed
with them. We did not find which change tipped the tree.

order-cts-1 ran the clock tree stage alone on release 1.6's placement, four
threads each, with one setting changed at a time. The baseline rebuilt the
same tree (same CTS DEF checksum).

.. list-table:: Clock tree stage on release 1.6's placement (latency of all registers, SS)
   :header-rows: 1

   * - change
     - path depth
     - latency (ps)
   * - none
     - 6 - 7
     - 224.8 - 239.9
   * - no BUFx4 in the tree
     - 6 - 8
     - 224.9 - 242.6
   * - slew aim 40 ps
     - 6 - 7
     - 218.7 - 243.9
   * - sink clusters of at most 40 um
     - 6 - 7
     - 221.6 - 242.7
   * - sink clusters of at most 60 um
     - 5 - 7
     - 215.8 - 237.4
   * - sink clusters of at most 80 um
     - 6 - 7
     - 220.1 - 242.8
   * - sink clusters of at most 120 um
     - 6 - 7
     - 224.6 - 238.9
   * - at most 32 sinks a cluster
     - 6 - 7
     - 230.8 - 250.7
   * - 80 um between tree buffers
     - 6 - 7
     - 223.5 - 242.0
   * - tree buffers BUFx16f
     - 6 - 7
     - 226.6 - 243.5
   * - tree buffers BUFx16f, clusters of at most 60 um
     - 6 - 7
     - 226.4 - 240.2
   * - tree buffers BUFx12f
     - 6 - 8
     - 216.3 - 238.5

Only the 60 um cluster span brought the depth back to 5 on some paths. The
answers do not follow the setting in one direction, so this is a choice among
trees that the builder offers, not a trend. Release 1.6 takes it through
``mend/settings_1g.tcl`` (flow setting ``clock_cluster_diameter``, empty for
every other layout). Release 1.5's DEF and release 1.3's rebuild did not change
with the new setting in ``flow/cts.tcl``.

order-route-2 laid out release 1.6 again: path depth 5 to 7, global route
+39.3 ps and +10.2 ps with an overflow of 46, routed +57.5 ps and +11.8 ps
after the ECO stage, no router marker, final DEF ``3c4daedf...``. The timing
checks of the sign-off (timing-1g-2) passed, setup +65.0 ps, hold +11.5 ps,
clock slew 40.0 ps, and the arrival check passed with 2.0 ps to spare::

    PASS arrival: func SS clk_core mean 221.1 ps, +8.0 ps from the reference 213.1 ps (at most 10 ps)

Release run and the utilization band
------------------------------------

Run release-1.5e was ``make signoff`` in a fresh clone at commit 9e5465d. It
rebuilt the three layouts to the DEFs above, found release 1.3's DEF at its
checksum, and gave SIGNOFF PASS on both releases (30 checks each) with every
netlist run passing. Our own layout check then failed on both::

    MISS utilization: 55.1% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1

The clear notes and their compare add about 97 um2 of cells to release 1.5
(4,408 to 4,505 um2) and 53 um2 to release 1.6, and 19.6 um2 and 12 um2 had to
go. Of the cells that the flow adds, hold buffers took 262 um2 in release 1.5
(3,069 cells) and repair buffers 70 um2, with release 1.0's margins of 85 ps
setup and 15 ps hold at the tree and global route, while release 1.5 ends
with over 100 ps of setup slack. The 1 GHz grade had met the same limit with
20 ps and 10 ps (runs grade-route-2 to grade-route-4), and release 1.6 already
takes those. order-route-3 laid out both from the same placements:

.. list-table::
   :header-rows: 1

   * - layout
     - margins at the tree and global route
     - utilization
     - routed setup, hold (flow)
   * - release 1.5 before
     - 85 ps, 15 ps
     - 55.1%
     - +104.1 ps, +13.3 ps
   * - release 1.5
     - 20 ps, 10 ps
     - 54.7%
     - +100.3 ps, +11.8 ps
   * - release 1.6 before
     - 20 ps, 10 ps
     - 55.1%
     - +57.5 ps, +11.8 ps
   * - release 1.6, hold 8 ps
     - 20 ps, 8 ps
     - 55.0% (over)
     - +43.9 ps, +11.8 ps
   * - release 1.6
     - 10 ps, 10 ps
     - 54.8%
     - +26.5 ps, +11.6 ps
   * - release 1.6, both
     - 10 ps, 8 ps
     - 54.7%
     - +27.5 ps, +11.5 ps

Release 1.6 takes the smaller setup margin alone, since the ECO stage puts
back most of the hold buffers that a smaller hold margin saves. The repair
follows the clock tree, so both trees stay as they were. The DEFs are
``c990b67a...`` (release 1.5) and ``1ad04590...`` (release 1.6).

Release run
-----------

Run release-1.5f was ``make signoff`` in a fresh clone at commit 593d229, with
an empty build folder. It rebuilt the layouts of order-route-3 to the same
DEFs and release 1.3's to its released checksum, judged both releases side by
side and wrote both hand-offs::

    signoff-release-1.5: passed at 00:55:18, 20 min
    SIGNOFF PASS srob-mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-release-1.6: passed at 00:57:37, 23 min
    SIGNOFF PASS srob-1g-lp-mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: sign-offs, netlist runs and hand-offs in 37 min, exit 0

The whole command took 42 minutes with the layouts. Then ``signoff run ...
--release`` on each configuration alone gave SIGNOFF PASS, with
``signoff/pending`` empty::

    srob_mend --release: SIGNOFF PASS srob-mend: 30 passed, exit 0 in 618 s
    srob_1g_lp_mend --release: SIGNOFF PASS srob-1g-lp-mend: 30 passed, exit 0 in 669 s

Our own checks passed on both, among them::

    PASS utilization: 54.7% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS arrival: func SS clk_core mean 207.6 ps, -5.5 ps from the reference 213.1 ps (at most 10 ps)
    PASS utilization: 54.8% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS arrival: func SS clk_core mean 221.6 ps, +8.5 ps from the reference 213.1 ps (at most 10 ps)
    PASS gate fanout: 24 macro clock pins, each behind its own gate and buffer

The sign-off's mutation run caught 29 of 30 and 20 of 20 on each release. The
note bit of order-full-1 is now caught, and the survivor is the clock of
pending-table entry 4's field gate, as since release 1.0.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.5, 769af39
     - release 1.5
     - release 1.6, 769af39
     - release 1.6
   * - ``ERROR`` in notice_way_reuse
     - 0x8 from 6 stores on
     - 0
     - 0x8 from 6 stores on
     - 0
   * - setup, hold
     - +139.7 ps, +12.7 ps
     - +125.8 ps, +11.2 ps
     - +44.6 ps, +11.0 ps
     - +63.1 ps, +11.8 ps
   * - power
     - 108.64 mW
     - 108.67 mW
     - 72.85 mW
     - 72.97 mW
   * - cell area, utilization
     - 4,408 um2, 54.6%
     - 4,434 um2, 54.7%
     - 4,445 um2, 54.8%
     - 4,451 um2, 54.8%
   * - port-register arrival, SS
     - 218.1 ps
     - 207.6 ps
     - 206.7 ps
     - 221.6 ps
