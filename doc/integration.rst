Stockerau-ROB integration
=========================

``srob`` is delivered as one flat hardened block in ASAP7, 167.832 x 119.880 um,
with its 14 SRAM macros inside. The accelerator places eight copies, one per
scale-up port. Ingress pins are on the west edge, egress on the east edge below
the 30 x 30 um keep-out, the device port on the south edge, and AXI4-Lite, TAP,
scan, clocks and resets on the north edge. The supplies come from bumps on the
M9 straps. The top places its process monitor and thermal sensor in the
keep-out. What is seen at the ports and registers is given in the
Stockerau-ROB interface note, and this note only adds what a top needs to place,
time, connect and test the block.

The layout is the final layout (release 1.0, commit ``2450ba9``). It keeps the
outline of the frozen design (commit ``3d8f066``) and adds the scripted pin
plan, routing blockages on M1 to M4 from the keep-out to the north and east
die edges, 110 pF of decap cells and an ECO hold floor (run record closure-1).
The whole sign-off passed on it (run signoff-closure: setup +109.5 ps, hold
+12.4 ps, static drop 1.58% on ``VDD`` and 1.26% on ``VSS``, 0 DRC). Run
release-1.0 rebuilt the layout from the RTL with ``make signoff``. Its
netlist, DEF, SPEF, chain list and bump sites are identical, byte for byte, to
those of the layout that signoff-closure judged (run pins2-1), its sign-off
figures equal those of signoff-closure, and its netlist runs wrote the same
logs as the same runs on pins2-1's final netlist. The hand-off figures below
come from ``make handoff`` and ``make test-procedures`` on the layout of
pins2-1, which this note calls run handoff-final. The hand-off of release-1.0
printed the same model figures and read-back lines, and its abstract, models,
mode constraints and pin order are identical files. Other figures name their
own run.

Release 1.1
-----------

Release 1.1 makes the event counters stop at 0xFFFF_FFFF. It is a functional
ECO on the final database of release 1.0 (specification, Release 1.1 ECO): the
outline, pins, pin order, clock tree, power grid, keep-out and the placement
of every release 1.0 cell are unchanged, 1,324 gates of the old counter cones
are gone, and 1,532 new gates, their repair buffers and 154 spare cells are
placed on sites that decap cells gave up. ``make handoff`` writes the views of
both releases, those of release 1.1 under ``build/eco/handoff``. The abstract,
pin order and chain list of release 1.1 are the same files as those of
release 1.0 (run release-1.1), since neither pins nor chains changed. A top that was built with release 1.0 takes
release 1.1 with its new GDS, netlist, SPEF and timing models.

Spare cells
~~~~~~~~~~~

Release 1.1 carries 11 clusters of 14 spare cells for metal-only fixes (the
set is derived in the specification, Release 1.1 ECO). Every input of a spare
is tied low by the cluster's ``TIELOx1``, outputs are open, and the cells are
kept from removal and resizing. The flop is not on a scan chain and its clock
pin is tied low. A query for ``spare_*`` finds them all, and
``spare_UNIT_N_KIND_M`` names the unit, the cluster, the kind of cell and its
index. Places are the middle of each cluster in the final DEF of release 1.1 (run
release-1.1), in um from the die origin.

.. list-table::
   :header-rows: 1

   * - cluster
     - x
     - y
     - near
   * - ``spare_pending_table_0``
     - 18.0
     - 62.0
     - pending table, west third
   * - ``spare_pending_table_1``
     - 67.9
     - 83.0
     - pending table, middle third
   * - ``spare_pending_table_2``
     - 116.6
     - 82.8
     - pending table, east third
   * - ``spare_release_0``
     - 62.1
     - 60.6
     - release pipeline, west half
   * - ``spare_release_1``
     - 132.5
     - 38.5
     - release pipeline, east half
   * - ``spare_ingress_0``
     - 65.7
     - 31.5
     - ingress
   * - ``spare_slot_table_0``
     - 90.4
     - 99.4
     - slot table
   * - ``spare_filter_0``
     - 38.4
     - 36.9
     - filter
   * - ``spare_csr_0``
     - 42.0
     - 110.3
     - CSR block (the decap next to the counters went to the ECO's own cells)
   * - ``spare_test_0``
     - 108.8
     - 67.5
     - TAP, BIST and wrapper control
   * - ``spare_ports_0``
     - 139.3
     - 36.2
     - egress and device port

Each cluster holds ``INVx2`` x 2, ``BUFx2`` x 2, ``NAND2x1`` x 2, ``NOR2x1``
x 2, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` (a mux with one of the inverters),
``XOR2x1``, ``DFFHQNx1`` and the ``TIELOx1``. A fix that uses a spare cuts its
input from the tie net on the metal layers and connects it there.

Release 1.2
-----------

Release 1.2 gives the release in ``ID`` (0x5A0B_0102) and in the IDCODE
version (0x25B0_B001). It is a metal-only ECO on the final database of release
1.1 (specification, Release 1.2 ECO): every cell, fill and decap included,
keeps its master and place, four spare cells are connected, and 17 nets are
routed again. ``make handoff`` writes its views under ``build/metal/handoff``.
Pins, pin order, abstract and chain list do not change. A top that was built
with release 1.1 takes release 1.2 with its new GDS, netlist, SPEF and timing
models, and a tester takes the SVF set of release 1.2 (test procedures,
Releases).

Masks
~~~~~

Only the routing masks from V1 to M7 change. ``make masks`` compares the GDS
of releases 1.1 and 1.2 layer by layer (run release-1.2, the same list as
run masks-3):

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.1 shapes
     - release 1.2 shapes
     - XOR polygons
   * - V1
     - 1,433,532
     - 1,433,534
     - 52
   * - M2
     - 417,724
     - 417,764
     - 64
   * - V2
     - 186,028
     - 186,054
     - 82
   * - M3
     - 333,839
     - 333,931
     - 61
   * - V3
     - 87,439
     - 87,472
     - 53
   * - M4
     - 166,780
     - 166,874
     - 37
   * - V4
     - 80,798
     - 80,824
     - 26
   * - M5
     - 112,273
     - 112,373
     - 25
   * - V5
     - 24,658
     - 24,682
     - 24
   * - M6
     - 43,123
     - 43,162
     - 13
   * - V6
     - 37,741
     - 37,743
     - 2
   * - M7
     - 15,003
     - 15,006
     - 1

Every cell layer and every layer below the lowest routed metal is unchanged:
wells, fin, gate, gate cut, active, selects, the threshold-voltage layers, LIG,
LISD, V0 and M1. M1 has two more shapes, the M1 pads of two new ``V1`` vias,
which lie inside M1 that was already drawn, so its mask is the same. V7 to M9
are unchanged. All differences lie between (41, 65) and (139, 117) um.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cluster
     - used by release 1.2
     - left
   * - ``spare_csr_0``
     - ``spare_csr_0_oai21_0``, ``spare_csr_0_aoi21_0`` (read data bit 1)
     - ``INVx2`` x 2, ``BUFx2`` x 2, ``NAND2x1`` x 2, ``NOR2x1`` x 2,
       ``AO22x1``, ``XOR2x1``, ``DFFHQNx1``
   * - ``spare_test_0``
     - ``spare_test_0_aoi21_0`` (IDCODE bit 28),
       ``spare_test_0_mux_0`` (IDCODE bit 29)
     - ``INVx2`` x 2, ``BUFx2`` x 2, ``NAND2x1`` x 2, ``NOR2x1`` x 2,
       ``OAI21x1``, ``XOR2x1``, ``DFFHQNx1``
   * - the other nine
     - none
     - all 13 cells each

That leaves 139 spare cells and the 11 tie cells. The CSR and test clusters
have no ``AOI21x1`` left, and the CSR cluster no ``OAI21x1``; a later fix there
takes those from the nearest other cluster (``spare_pending_table_1`` for the CSR
block, ``spare_pending_table_2`` for the TAP).

1 GHz grade (release 1.3)
-------------------------

Release 1.3 is a second implementation of release 1.2 with ``clk_core`` at
1.000 ns and ``clk_axi`` at 2.000 ns, built from the same RTL (specification,
1 GHz grade (release 1.3)). ``make grade-handoff`` writes its views under
``build/grade/handoff``, with the same file names as the other releases. Its
tester files are ``procedures/release-1.3/`` (test procedures, Releases).

What stays, so that the top floorplan does not change:

- the outline (167.832 x 119.880 um), the keep-out and its openings on M1 to
  M4, the pin shapes and the pin order, which the sign-off's frozen check
  compared with release 1.2's final DEF and ``make grade-abstract`` compared in
  the abstract (run grade-full-2);
- the M9 supply pins and the bump sites (8 ``VDD``, 9 ``VSS``), since M8 and
  M9 are drawn as in release 1.2;
- ``ID`` and IDCODE, which read as in release 1.2, so the grade is told apart
  by the part marking only.

What the top changes:

- its clocks: ``clk_core`` at 1.000 ns and the divided ``clk_axi`` at
  2.000 ns, with ``tck`` and the shift clock unchanged;
- the timing models, SDCs, netlist, SPEF and GDS, which are the grade's own;
- its own drop ahead of the bump sites, read again at the grade's current.

Power and drop
~~~~~~~~~~~~~~

At the workload the grade draws 120.9 mW against 108.9 mW of release 1.2 (run
grade-full-2). The grid is stronger on M6 and M7 under the same bump sites,
so the block's drop is lower than release 1.2's at a higher current:

.. list-table:: Static drop share at 1 GHz (run grade-full-2)
   :header-rows: 1

   * - rail
     - block, limit
     - block, measured
     - left to the top of 2.4%
     - needed ahead of the bumps at 1 GHz
   * - ``VDD``
     - 1.48%
     - 1.25%, 8.73 mV
     - 1.15%
     - 0.91%
   * - ``VSS``
     - 1.13%
     - 1.01%, 7.07 mV
     - 1.39%
     - 1.27%

The figures ahead of the bumps are release 1.2's share (0.82% and 1.14%)
grown with the current. The top must read its own drop again at the grade's
current.

Clock
~~~~~

The top balances its ``clk_core`` tree to the block's mean arrival at the
port registers. The grade's is 215.3 ps at SS, 2.2 ps after release 1.2's
213.1 ps (run grade-full-2, ``make grade-clock-arrival``), so a top balanced
to release 1.2 keeps its balance within the 10 ps that the specification
allows. The clock tree groups of the two sets of func models:

.. list-table:: ``clk_core`` clock tree in the func models, 0 ps input transition (runs release-1.2 and grade-handoff-3)
   :header-rows: 1

   * - corner
     - release 1.2 (ps)
     - release 1.3 (ps)
   * - SS
     - 165.1 to 240.5
     - 171.3 to 251.9
   * - TT
     - 121.0 to 184.6
     - 127.5 to 189.9
   * - FF
     - 95.8 to 153.7
     - 103.0 to 155.7

The table takes the shortest ``min_clock_tree_path`` and the longest
``max_clock_tree_path`` of rise and fall (``scripts/clock_arrival.py``), so its
release 1.2 range is wider than the one given under Timing models. The grade's
tree is 6 to 11 ps longer at its ends, while its mean at the port registers
moved 2.2 ps.

Spares
~~~~~~

The grade carries release 1.1's spare set: 154 cells in 11 clusters of the
same kinds and counts (``INVx2`` x 2, ``BUFx2`` x 2, ``NAND2x1`` x 2,
``NOR2x1`` x 2, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``,
``DFFHQNx1`` and a ``TIELOx1`` tie cell each), placed with the logic beside
the registers of their units: three for the pending table, two for release,
one each for ingress, slot table, filter and CSR, one for the TAP, BIST and
wrapper control, and one for egress and the device port. None is used. Their
names are those of release 1.1 (``spare_<unit>_<cluster>_<kind>_<index>``).

Low-power grade (release 1.4)
-----------------------------

Release 1.4 is the 1 GHz grade with a clock gate on each macro clock pin
(specification, Power recovery of the 1 GHz grade (release 1.4)).
``make lp-handoff`` writes its views under ``build/lp/handoff`` with the same
file names, and its tester files are those of release 1.3
(``procedures/release-1.3/``), which the generator writes unchanged for it.

What stays against release 1.3: the outline, keep-out and openings, pin shapes
and pin order (frozen check against release 1.3's final DEF in run
lp-full-3, and ``make grade-abstract`` on the two abstracts), the M8 and M9
grid and the bump sites, the clocks, and ``ID`` and IDCODE, so release 1.4 is
told apart by its marking only.

What the top changes: the timing models, SDCs, netlist, SPEF and GDS, which
are release 1.4's own, and its power and drop figures.

.. list-table:: Power and drop of release 1.4 at the workload (run lp-full-3)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power
     - 120.9 mW
     - 72.8 mW
   * - ``VDD`` drop (block limit 1.48%)
     - 1.25%, 8.73 mV
     - 0.70%, 4.918 mV
   * - ``VSS`` drop (block limit 1.13%, 7.91 mV)
     - 1.01%, 7.07 mV
     - 0.61%, 4.276 mV

The top's own drop analysis reads the block at its new current: 72.8 mW at
0.7 V is about 104 mA against release 1.3's 173 mA, drawn through the same
bump sites.

The mean ``clk_core`` arrival at the port registers is 215.2 ps at SS, 2.1 ps
after the 213.1 ps that the top balances to. The macro clocks now pass through
the gates and come on average 1.9 ps earlier than in release 1.3 (from 37.8 ps
earlier to 26.6 ps later by macro), which is inside the block and does not
reach the ports. The clock tree groups of the two sets of
func models:

.. list-table:: ``clk_core`` clock tree in the func models, 0 ps input transition (run release-1.4)
   :header-rows: 1

   * - corner
     - release 1.3 (ps)
     - release 1.4 (ps)
   * - SS
     - 171.3 to 251.9
     - 181.0 to 234.0
   * - TT
     - 127.5 to 189.9
     - 133.7 to 178.3
   * - FF
     - 103.0 to 155.7
     - 105.4 to 147.6

The shortest paths of release 1.3 were those to the macro clock pins, which
release 1.4 clocks through the gates from a higher level of the tree, and the
longest register paths are shorter in release 1.4's tree. Each model was
written in a session of its own corner, from an SDC without driving cells.

Releases 1.5 and 1.6
--------------------

Releases 1.5 and 1.6 replace releases 1.2 and 1.4 with the allocate wait of
the Stockerau-ROB interface note, section Snoop filter. ``make mend-handoff``
and ``make mend-1g-handoff`` write their views under ``build/mend/handoff``
and ``build/mend_1g/handoff`` with the same file names. The tester files are
those of release 1.2 (``procedures/release-1.2/``) for release 1.5 and of
release 1.3 for release 1.6, which the generator writes unchanged for them.

What stays, so that the top does not change:

- the outline, keep-out and openings on M1 to M4, the pin shapes and the pin
  order (the frozen check of both sign-offs against release 1.3's final DEF,
  and ``make grade-abstract`` on the abstracts);
- the M8 and M9 grid and the bump sites;
- the clocks of each grade, the registers, ``ID`` and IDCODE, so each release
  is told apart from the one it replaces by its marking only.

What the device sees:

- A lone notice's credit comes two cycles later than in releases 1.2 and 1.4:
  10 cycles after an evict is sampled and 12 after an allocate, with the bank
  free.
- An invalidation of a line whose allocate notice is at the head of the queue,
  or whose credit has not yet been returned, is sent only after that credit,
  so it reaches the device between the credit and the read or while the fill
  is outstanding. The device rules of the interface note (Device port) cover
  both cases, and a device that follows them needs no change.
- Release no longer stops for an allocate of a line that no store is pending
  for, so stores reach the egress at the full rate while the device allocates.
- A notice waits for the clears of its own set that were requested before it
  was sampled, so an allocate into a way that the device has just freed on an
  invalidation finds the way cleared and sets no ``ERROR`` bit. Such a notice's
  credit can come one clear later for each of those clears.

What the top changes: the timing models, SDCs, netlist, SPEF and GDS, which
are each release's own, and its power and drop figures.

.. list-table:: Power, drop and clock of releases 1.5 and 1.6 at the workload (run release-1.5f)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.5
     - release 1.4
     - release 1.6
   * - power
     - 108.9 mW
     - 108.7 mW
     - 72.8 mW
     - 73.0 mW
   * - ``VDD`` drop
     - 1.58%
     - 1.58%, 11.07 mV
     - 0.70%, 4.918 mV
     - 0.705%, 4.933 mV
   * - ``VSS`` drop
     - 1.26%
     - 1.26%, 8.83 mV
     - 0.61%, 4.276 mV
     - 0.615%, 4.302 mV
   * - mean ``clk_core`` arrival at the port registers, SS
     - 213.1 ps
     - 207.6 ps
     - 215.2 ps
     - 221.6 ps

Both means stay within the 10 ps of 213.1 ps that the top's balance allows
(``make grade-clock-arrival`` in each chain of run release-1.5f). The drop
limits are those of each grade: 2.4% for the block at 900 MHz, and 1.48% on
``VDD`` and 1.13% on ``VSS`` at 1 GHz. The figures of releases 1.2 and 1.4 are
those of runs release-1.2 and lp-full-3. The clock tree groups of the func
models:

.. list-table:: ``clk_core`` clock tree in the func models, 0 ps input transition (runs release-1.2, release-1.4 and release-1.5f)
   :header-rows: 1

   * - corner
     - release 1.2 (ps)
     - release 1.5 (ps)
     - release 1.4 (ps)
     - release 1.6 (ps)
   * - SS
     - 165.1 to 240.5
     - 176.3 to 215.2
     - 181.0 to 234.0
     - 180.6 to 235.1
   * - TT
     - 121.0 to 184.6
     - 132.2 to 165.2
     - 133.7 to 178.3
     - 131.9 to 181.5
   * - FF
     - 95.8 to 153.7
     - 105.9 to 139.2
     - 105.4 to 147.6
     - 104.2 to 152.8

Both releases have new trees, since both were laid out anew from synthesis.
Release 1.5's tree is its own and no longer release 1.0's, and release 1.6's
tree is built with sink clusters of at most 60 um (``runs/order-1.rst``). The
macro pins of release 1.6 are clocked through the gates as in release 1.4, and
each gate drives its macro's buffer alone (24 of 24, ``make lp-gate-fanout`` in
run release-1.5f).

Hand-off files
--------------

``make handoff`` writes the files below into ``build/srob/handoff/`` and reads
each one back. It takes the layout from make variables, which default to the
flow's final layout: ``HANDOFF_NETLIST``, ``HANDOFF_DEF``, ``HANDOFF_SPEF``,
``HANDOFF_ODB``, ``HANDOFF_GDS``, ``HANDOFF_LAYOUT_SDC`` and
``HANDOFF_SCAN_CHAINS``. It never rebuilds the layout, so a copy of a layout in
another folder is handed off with ``make handoff FLOW_DIR=DIR``. The tool
commands behind the router steps are in ``tools/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``srob.gds``
     - layout with cells and macros merged
     - copy of the GDS stage's output
   * - ``srob.lef``
     - abstract: size, 1,122 signal pins, ``VDD`` and ``VSS`` on M9, OBS as in
       section Keep-out
     - the router's abstract (``scripts/handoff_lef.tcl``) with its OBS written
       anew by ``scripts/handoff_abstract.py``
   * - ``srob_func.sdc``, ``srob_shift.sdc``, ``srob_capture.sdc``,
       ``srob_bist.sdc``, ``srob_tap.sdc``
     - constraints of each mode, flat and standalone
     - each mode's SDC read on the final layout in a router session and written
       by ``write_sdc``, ``scripts/handoff_sdc.tcl``
   * - ``srob_func_ss.lib``, ``srob_func_tt.lib``, ``srob_func_ff.lib``,
       ``srob_shift_ss.lib``, ``srob_shift_tt.lib``, ``srob_shift_ff.lib``
     - timing models of the functional and the scan shift mode, one corner each
     - ``write_timing_model``, one router session a model,
       ``scripts/handoff_timing.tcl``
   * - ``srob.v``
     - final netlist, with the decap, filler and tap cells
     - copy of the ECO stage's output
   * - ``srob.spef``
     - parasitics of the final layout
     - copy of the ECO stage's output
   * - ``srob.sdc``
     - the layout flow's own constraints, with ``scan_en`` and ``scan_mode``
       free, written flat
     - copy of the ECO stage's output
   * - ``srob_pins.csv``
     - pin order: port, direction, edge, layer, x and y of the pin centre
       in um
     - ``scripts/handoff_pins.py`` from the final DEF
   * - ``scan_chains.txt``
     - the 16 scan chains in shift order from ``scan_in`` to ``scan_out``
     - written by placement when it stitches the chains
   * - ``test/srob_scan.stil``, ``test/*.svf``, ``test/ws_extest_pins.txt``
     - the tester's scan procedure and TAP procedures
     - ``make test-procedures``, from the chain list and the committed SVF
       files (section TAP procedures)

A top times the block with the mode files and the models. ``srob.sdc`` is kept
because the netlist read-back times the block with it.

Read-back
---------

The read-back runs in OpenROAD, KLayout and plain parsers, as a top's flow
would read the files:

- the LEF and the six Liberty files load, and each model has exactly the LEF's
  signal pins with the same directions, with ``clk_core``, ``clk_axi`` and
  ``tck`` as clock pins;
- the abstract, parsed against the keep-out read from the final DEF, has no
  OBS and no pin below M5 in the open region, M1 to M4 closed everywhere else
  and M5 to M9 closed over the whole die;
- the GDS has one top cell of the LEF's size with both macros, no layer that
  the kit's layer map lacks, and no shape below M5 in the open region (layers
  from the platform's ``asap7.lyp`` and ``asap7.lyt``: M1 to M4, V0 to V3,
  the device and implant layers and the cell boundary);
- each mode's SDC holds SDC commands only, reads on the final netlist and SPEF
  in a fresh session with no warning, defines the three clocks and leaves no
  endpoint unconstrained (section Constraints of each mode);
- each model has clock tree paths on the three clocks, and every port check or
  clock-to-output arc that a model leaves out has no path in the flat timing
  of its mode either;
- every row of the pin order names a LEF pin once, and its point lies on that
  pin's shape and layer;
- the netlist links against the kit's cells and macros, the layout flow's SDC
  reads with no missing object, and every driver with a load has parasitics in
  the SPEF;
- every entry of the chain list is a scan flop or lockup latch of the netlist,
  and each chain holds the length that it states.

Every read-back passed on run handoff-final:

::

    PASS views: LEF, 6 timing models and the pin order agree
    PASS netlist: netlist, SDC, SPEF and chain list read back
    PASS lef: M1 to M4 open over the keep-out and the margin beside it, closed elsewhere; M5 to M9 closed
    PASS gds: one top cell of the abstract's size, with the macros, no unmapped layer, nothing below M5 in the open region
    PASS models: 6 models read, with clock tree paths on every clock
    PASS sdc func: standalone, every name found, no unconstrained endpoint

and the same ``PASS sdc`` line for shift, capture, bist and tap.

``make handoff-check-bad`` runs the same checks on broken views and passes only
when each of them fails with the expected miss. It is not part of
``make signoff``. On the views of the final layout (run handoff-final) it
passed, and each broken view failed. The misses below were printed on the
frozen layout's views (run handoff-keepout), with the same scripts and test
cases:

::

    MISS supply: no VSS pin in the abstract
    MISS pins: srob_func_ss has 1 pins not in the LEF: tdo
    MISS order: tdo is not a LEF pin
    MISS chains: chain 5 lists 374 flops and states 375
    MISS gds: the layout spans 167.832 x 119.880 um, the LEF 100.000 x 100.000 um
    MISS open: pin tdo on M3 (163.832 115.880 164.332 116.380) um lies in the open region
    MISS open: M2 OBS (165.832 117.880 166.832 118.880) um overlaps the open region
    MISS closed: M7 is open over 20119.700 um2 over the die, first at (0.000 0.000 167.832 119.880) um
    MISS gds: M2 (20/0) (151.144,103.55;152.144,104.05) in the open region, from srob
    MISS read: [WARNING STA-0366] port 'egr_spare' not found.
    MISS clocks: the mode defines {clk_axi clk_core}, expected {clk_axi clk_core tck}
    MISS text: source is no SDC command: source /opt/signoff/sdc.tcl
    MISS text: a variable, file or call: set_load [expr {2 * 2.5}] [get_ports {egr_valid}]
    MISS text: a driving cell names a library of one corner: set_driving_cell -library ...
    MISS gaps: as read: reset rst_axi_n has neither an input delay nor one bound
    MISS arcs: srob_func_ss: clock tck has no clock tree path
    MISS arcs: the func models leave out different ports at ss and tt
    MISS model: the model has no setup arc on scan_in[0], but the flat timing has a path from it
    MISS model: the model has no setup arc on egr_active, but the flat timing has a path to it

The broken views are made in ``tests/cases/``: an abstract without ``tdo`` and
``VSS``, a chain list that gives chain 5 one flop too many, a wrong GDS size,
an abstract with an M2 obstruction and a ``tdo`` shape in the open region and
one without its M7 obstruction, a copy of the GDS with an M2 box in the
keep-out, three func SDCs (an input delay on a port that the block lacks, no
``tck``, and a sourced file, a computed load, a corner's library and no bound
on ``rst_axi_n``), and a func SS model without the setup arc of ``scan_in[0]``,
the clock-to-output arc of ``egr_active`` and the shortest clock tree path of
``tck``, read beside the good TT model.

Keep-out
--------

The keep-out is the hard placement blockage of the final layout, 30 x 30 um at
the north-east corner of the core. No row reaches into it (the rows end at
x 136.512 um) and it holds no cell, tap or rail. The core margin lies between
it and the die edge. The top uses the open region, which is the keep-out
together with the margin beside it up to the north and east die edges. The
floorplan puts routing blockages on M1 to M4 over the whole open region, so
the router leaves it empty below M5.

.. list-table:: Keep-out and open region (run handoff-final, read from the final DEF)
   :header-rows: 1

   * - item
     - x0, y0 (um)
     - x1, y1 (um)
   * - die
     - 0, 0
     - 167.832, 119.880
   * - core
     - 1.188, 1.080
     - 166.644, 118.800
   * - keep-out
     - 136.644, 88.800
     - 166.644, 118.800
   * - open region
     - 136.644, 88.800
     - 167.832, 119.880

The margin is 1.080 um wide at the north edge and 1.188 um at the east edge.
No signal pin stands beside the open region, because the east edge pins end at
y 70.380 um and the north edge pins at x 92.268 um (section Pins). The abstract
allows the following:

- M1 to M4 have no OBS over the open region, so the top places the process
  monitor and the thermal sensor inside the keep-out and routes to their pins
  on M1 to M4 across the north die edge (x 136.644 to 167.832 um) and the east
  die edge (y 88.800 to 119.880 um). The implant layers of the abstract are
  open there too.
- M1 to M4 are closed over the rest of the die, and M5 to M9 over the whole
  die, so nothing of the top crosses the block above the keep-out.
- The block's M5 to M8 grid over the keep-out has no pins, and vias down from
  the M9 straps would cross the closed M5 to M8. The sensors therefore take
  their supply from the top's own grid, on M1 to M4 through the open edges.
  They cannot tap the block's grid.

With the 16 um pad that the drop analysis assumes, the ``VSS`` bump at
(135.532, 113.200) and the ``VDD`` bump at (160.534, 88.198) partly cover the
keep-out. The pads are on the top metal, above every layer that the open region
leaves open.

Both read-backs of the open region pass on this layout (run handoff-final). The
abstract has no OBS and no pin on M1 to M4 over the open region, and the GDS
has no shape below M5 there and no layer that the kit's layer map lacks. On
the frozen layout they had failed on a wire of ``egr_addr[3]`` on M3 and M4 in
the east margin and on the placement blockage streamed into the GDS as layer
31/0, and the closure runs removed both with routing blockages up to the die
edges and a GDS stage that streams no blockage (run record closure-1).

Constraints of each mode
------------------------

Each mode's SDC of the constraints folder (``mode_func.sdc`` and the others) is
read on the final layout in a router session with the clock tree built, so that
every port delay takes its reference register, and written by ``write_sdc``.
The written file sources no project Tcl and no installed file, and names no
procedure or variable. The driving cells lose the name of the slow corner's
library, so that a session at another corner finds the same cell in its own
library.

Each file is then read in a fresh OpenROAD session on the hand-off netlist and
SPEF at SS. An unconstrained endpoint is an output port or a data pin of a
register, clock gate or macro that no clock times for setup, where the mode's
case analysis does not hold it constant. Recovery and removal pins are not
counted. The resets have no input delay, because they change at any time, and
each of them must carry one ``set_max_delay`` instead.

.. list-table:: Flat constraints read back at SS (run handoff-final)
   :header-rows: 1

   * - mode
     - commands
     - unconstrained as read
     - unconstrained
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - 3,387
     - 0
     - 0
     - 104.3
     - 35.1
   * - shift
     - 3,386
     - 1,895
     - 0
     - 258.5
     - 35.1
   * - capture
     - 3,387
     - 1,895
     - 0
     - 104.3
     - 35.1
   * - bist
     - 3,388
     - 0
     - 0
     - 104.3
     - 35.1
   * - tap
     - 3,387
     - 0
     - 0
     - 104.3
     - 35.1

In shift and capture ``scan_mode`` holds the enable of the boundary cell clock
gate ``u_wrapper_control.u_wbr_clock_gate.u_cell`` at 1. OpenSTA as installed
passes no rising edge through a clock gate with a constant enable, so the 973
boundary cells, the 256 ``u_ingress.skid_data_1`` registers that they feed and
the 666 outputs that they drive have no timed path there. The hardware passes
every edge through that gate. The read-back therefore takes each clock gate
enable that a mode holds at 1 as unknown (``set_logic_dc``) and counts again.
Only the second count must be 0. The router's timer passes the edge and times
these paths, as the timing models show. The slacks include the driving cells
of the SDC, so the hold slack is higher than in the model sessions.

Timing models
-------------

There is one model for each corner of the functional mode, which the top uses
in function, launch-on-capture and BIST, and one for each corner of the scan
shift mode, in which the top times ``scan_in``, ``scan_en`` and ``scan_out``
against the 10 ns shift clock. ``scan_mode`` is a constant in both and has no
arcs, so the top holds it static. The ``tck`` ports have their arcs in both.

.. list-table:: Sessions that wrote the models (run handoff-final)
   :header-rows: 1

   * - corner
     - func setup slack (ps)
     - func hold slack (ps)
     - shift setup slack (ps)
     - shift hold slack (ps)
   * - SS, 0.63 V, 100 C
     - 104.1
     - -8.3
     - 264.4
     - -8.3
   * - TT, 0.70 V, 25 C
     - 297.6
     - -4.1
     - 341.5
     - -4.1
   * - FF, 0.77 V, 0 C
     - 352.6
     - -3.7
     - 384.2
     - -3.7

The models are written from the mode's flat SDC less its ``set_driving_cell``
lines, because a driving cell on the clock port would be counted into every
arc of the model. Each model is written in a session of its own, because a
model takes its clock-to-output from every corner that is loaded. Without the
driving cells the inputs switch with an ideal edge, so the session's hold slack
is negative. The models carry those hold requirements at the ports, and the top
must meet them.

Every data port has a setup and a hold check or a clock-to-output arc in each
model, except the ports that the flat timing of the mode does not time either
(83 port checks in func, 75 in shift): the 35 inputs that reach no cell
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_wdata[31:5]``,
``axi_wstrb``), the hold checks of the three resets, ``scan_en`` and
``scan_mode`` in func, ``scan_mode`` in shift, and ``scan_in[3:1]`` in func,
which the func constants cut off.

The figures below are the first entry of each table, that is with ideal clock
and data edges and the lightest load. The requirements grow with the clock's
transition at the pin.

.. list-table:: Hold requirements at the ports, FF models (run handoff-final)
   :header-rows: 1

   * - ports
     - hold (ps)
     - worst port
     - model
   * - ``ing_*``
     - 108.6
     - ``ing_data[182]``
     - func
   * - ``egr_*``
     - 85.5
     - ``egr_credit``
     - func
   * - ``dev_*``
     - 106.5
     - ``dev_inv_credit``
     - func
   * - ``axi_*``
     - 4.1
     - ``axi_wdata[1]``
     - func
   * - ``scan_in``
     - 108.0
     - ``scan_in[13]``
     - func and shift
   * - ``scan_en``
     - 58.5
     - ``scan_en``
     - shift
   * - ``tms``, ``tdi``
     - 23.3
     - ``tdi``
     - func and shift

At SS the same requirements are 184.3 ps (``ing_*``), 115.1 ps (``egr_*``),
172.5 ps (``dev_*``), 165.2 ps (``scan_in``), 91.5 ps (``scan_en``) and
20.9 ps (``tms``, ``tdi``). The ``axi_*`` ports need no hold time at SS, where
the largest requirement is -9.0 ps (``axi_araddr[3]``). The requirements are
that large because they count from the clock pin, ahead of the block's clock
tree.

.. list-table:: Clock tree and clock-to-output in the func models (run handoff-final)
   :header-rows: 1

   * - figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core`` clock tree, shortest to longest
     - 164.8 to 234.1
     - 120.8 to 177.6
     - 95.6 to 147.1
   * - ``clk_axi`` clock tree
     - 41.2 to 46.5
     - 31.5 to 35.4
     - 26.1 to 29.1
   * - ``tck`` clock tree
     - 86.9 to 93.0
     - 65.5 to 70.6
     - 53.9 to 58.3
   * - ``egr_valid`` clock-to-output, early and late
     - 307.1, 319.9
     - 226.3, 235.8
     - 179.9, 187.8
   * - ``tdo`` from the falling edge of ``tck``, early and late
     - 259.8, 269.2
     - 178.7, 185.3
     - 133.6, 138.8

The shift models give the same clock trees and the same clock-to-output
figures.

Note the following when the models are used:

- The clock tree of each clock is in the model as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on its pin. The top must balance its own tree to it,
  so that ``clk_core`` reaches the block's registers when it reaches the top's
  registers that talk to the block. A tree builder that reads these groups
  does so. Otherwise the pin's insertion delay must be set to the range in the
  table above. The sign-off command put the mean ``clk_core`` arrival at the
  1,000 port registers at 213.1 ps at SS, each of them within 13.1 ps of that
  mean (run signoff-closure).
- Times are in ps and capacitances in fF. A top that reads the macros' Liberty
  (in ns) must read a cell library first, because the first Liberty read sets
  the time unit.
- All models use the one SPEF of the final layout, which was extracted at a
  single RC corner.
- The router warns that path exceptions with ``-through`` or ``-to`` are left
  out of the model, so the model can be tighter than the block.
- The macro views have a typical corner only, so every path through a macro is
  an estimate at SS and FF.

Pins
----

Every port is placed by the pin plan, in bit order, group after group, in the
order of the data flow (the Stockerau-ROB specification, section Pins). Pins
sit on M4 at the west and east edges and on M5 at the north and south edges.
Within a group they stand two tracks (0.096 um) apart, the groups stand
0.96 um apart and the three clock pins 2.016 um apart. The link layer, fabric
and device port that abut the block can therefore use one pitch on every edge.
No pin stands beside the keep-out or in front of a macro that is flush with the
edge. The pin order file lists the pins clockwise from the north-west corner,
along each edge, with the centre of each pin. The table below lists the west
and east edges from south to north and the north and south edges from west to
east, as the specification does.

.. list-table:: Pins as built (run handoff-final, from the pin order file)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - centres (um)
     - ports, in order
   * - west
     - M4
     - 258
     - y 9.132 to 33.804
     - ``ing_valid``, ``ing_ready``, ``ing_data[0]`` to ``[255]``
   * - east
     - M4
     - 288
     - y 4.140 to 31.692
     - bytes 0 to 31, each ``egr_be[k]`` then ``egr_data[8k]`` to ``[8k+7]``
   * - east
     - M4
     - 288
     - y 37.836 to 65.388
     - bytes 32 to 63, as above
   * - east
     - M4
     - 43
     - y 66.348 to 70.380
     - ``egr_addr[0]`` to ``[39]``, ``egr_valid``, ``egr_credit``,
       ``egr_active``
   * - south
     - M5
     - 6
     - x 16.236 to 16.716
     - ``dev_ack_valid``, ``dev_ack_tag``, ``dev_ack_ready``
   * - south
     - M5
     - 46
     - x 17.676 to 21.996
     - ``dev_inv_valid``, ``dev_inv_addr``, ``dev_inv_tag``,
       ``dev_inv_credit``
   * - south
     - M5
     - 44
     - x 22.956 to 27.084
     - ``dev_ntc_valid``, ``dev_ntc_evict``, ``dev_ntc_way``,
       ``dev_ntc_addr``, ``dev_ntc_credit``
   * - north
     - M5
     - 56
     - x 69.036 to 74.316
     - AXI write (AW, W, B)
   * - north
     - M5
     - 50
     - x 75.276 to 79.980
     - AXI read (AR, R)
   * - north
     - M5
     - 1
     - x 80.940
     - ``rst_axi_n``
   * - north
     - M5
     - 3
     - x 81.900, 83.916, 85.932
     - ``clk_axi``, ``clk_core``, ``tck``
   * - north
     - M5
     - 1
     - x 86.892
     - ``rst_core_n``
   * - north
     - M5
     - 4
     - x 87.852 to 88.140
     - ``trst_n``, ``tms``, ``tdi``, ``tdo``
   * - north
     - M5
     - 34
     - x 89.100 to 92.268
     - ``scan_mode``, ``scan_en``, then ``scan_in[k]`` beside
       ``scan_out[k]`` for k = 0 to 15

That is 149 pins on the north edge, 619 on the east, 96 on the south and 258 on
the west, 1,122 in all. The two byte groups of the east edge stand 6.144 um
apart, each centred on the four payload macros that hold its bytes. The pin
centres lie 0.042 um inside the die edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what the top supplies
   * - ``clk_core``
     - 1.111 ns (900 MHz) in function, launch-on-capture and BIST, 10 ns in
       scan shift
   * - ``clk_axi``
     - 2.222 ns, divided from ``clk_core``, rising edges aligned with those of
       ``clk_core`` at the pins
   * - ``tck``
     - 20 ns, asynchronous to both
   * - ``rst_core_n``, ``rst_axi_n``
     - active low, asserted at any time, held for at least four cycles of the
       domain's clock
   * - ``trst_n``
     - active low, asserted at every power-up, at least four ``clk_core``
       cycles before the first core reset ends, also where the TAP is never
       used
   * - ``scan_en``, ``scan_mode``
     - low in function

Power
-----

The block has one supply pair. M8 and M9 carry a mesh with a strap of each net
every ninth of the bump pitch, and the M9 straps are the block's supply pins.
The top joins the block's supplies at these M9 pins, through the bumps. The
abstract closes M5 to M9 over the die, so no other layer reaches them.

.. list-table:: Supply pins and bump sites (run handoff-final; sites from the floorplan stage)
   :header-rows: 1

   * - net
     - pin shapes
     - bumps
     - bump x (um)
     - bump y (um)
   * - ``VDD``
     - 30 M9 straps
     - 8
     - 10.522, 60.526, 110.530, 160.534
     - 38.194, 88.198
   * - ``VSS``
     - 30 M9 straps
     - 9
     - 35.524, 85.528, 135.532
     - 13.192, 63.196, 113.200

Each net's bumps stand 50 um apart, and the ``VSS`` sites are offset from the
``VDD`` sites by 25 um in x and y. The drop analysis takes each bump as a 16 um
pad that feeds every M9 strap of its net under it, at points 2 um apart along
each strap (``scripts/bump_sources.tcl``). The pad size is our assumption.

The layout holds 30,558 decap cells of the R flavour (counted in the netlist of
run release-1.0), about 110 pF at TT as the Stockerau-ROB specification derives
in section Decoupling capacitance. They are in the netlist and the DEF and
have no Liberty view.

The specification allows 2.4% of static drop on each rail at the workload
power. The block takes 1.58% on ``VDD`` (11.1 mV, worst at
``u_payload_ram_2``) and 1.26% on ``VSS`` (8.84 mV, worst at
``u_header_ram_0``), measured from ideal sources at the bump sites, 216 points
on ``VDD`` and 234 on ``VSS`` (run signoff-closure). That leaves the following
for all drop ahead of the bump sites, that is the package, the bumps and any
grid of the top that feeds them:

.. list-table:: Static drop share (run signoff-closure)
   :header-rows: 1

   * - rail
     - block
     - left to the top
   * - ``VDD``
     - 1.58%, 11.1 mV
     - 0.82%, about 5.7 mV
   * - ``VSS``
     - 1.26%, 8.84 mV
     - 1.14%, about 8.0 mV

No dynamic drop analysis was run.

Scan chains
-----------

There are 16 chains of 374 scan flops each, 5,984 in all, stitched in
placement order. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The
first four chains begin with the boundary cells of the wrapper, ahead of any
core flop. The table is read from the chain list that ``make handoff`` checks
against the final netlist (run handoff-final). The clock of each flop was traced
once in an OpenSTA session on the final netlist with the hand-off's shift
constraints (run chain-clocks-1), which no make target repeats.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - first segment
     - then
   * - 0
     - 374
     - 258 ingress boundary cells
     - 116 core flops
   * - 1
     - 374
     - 96 device boundary cells
     - 278 core flops
   * - 2
     - 374
     - 310 egress boundary cells
     - 64 core flops
   * - 3
     - 374
     - 309 egress boundary cells
     - 65 core flops
   * - 4
     - 374
     - 74 ``clk_axi`` flops of ``u_csr``, then the lockup latch
       ``scan_lockup_4_0``
     - 300 core flops on ``clk_core``
   * - 5 to 15
     - 374
     - core flops on ``clk_core``
     -

The lockup latch is the only one and is not counted in the length. Shift runs
at 100 MHz with ``scan_mode`` high. In launch-on-capture ``scan_en`` falls at
shift speed and two ``clk_core`` pulses at speed launch and capture. The shift
simulation passed both flushes through all 16 chains on the final netlist, and
the launch-on-capture netlist run compared 191,488 flop bits and 45,248 output
bits with no difference (``make scan-shift`` and ``make loc-netlist`` in the
netlist checks of run release-1.0).

TAP procedures
--------------

The instruction codes, the data registers and the wrapper instructions are in
the interface note, section Test access. Data registers shift from ``tdi``
toward ``tdo``, least significant bit first. The procedures below start from
Run-Test/Idle after a TAP reset.

The tester's files are delivered in ``handoff/test/`` by
``make test-procedures``: an SVF file for each TAP procedure, the pins that
``ws_extest.svf`` drives and expects, and the STIL scan procedure written from
the chain list. The Stockerau-ROB test procedures note describes each file and
the netlist runs that replay them.

Read IDCODE
  The TAP reset selects ``IDCODE``. Go to Shift-DR and shift 32 bits. The value
  is 0x15B0_B001 in releases 1.0 and 1.1 and 0x25B0_B001 in release 1.2 (the
  interface note, section Configuration, table Identification by release).
  Releases 1.0 and 1.1 cannot be told apart by the IDCODE.

Load the WIR
  Load instruction ``0010`` (``WIR_ACCESS``), then shift the 3-bit wrapper
  instruction in Shift-DR. It takes effect at Update-DR. Load ``0011``
  (``WDR_ACCESS``) to reach the register that the WIR selects.

WS_EXTEST serial access
  1. Assert ``rst_core_n`` for at least four ``clk_core`` cycles and hold it
     low for the whole access. The ready and credit outputs then read low.
  2. Keep ``clk_core`` running at nine times ``tck`` or more.
  3. Load the WIR with ``001`` and load instruction ``0011``.
  4. Capture-DR takes the input pins into the boundary cells. Shift-DR moves
     the 973-bit WBR, in the order of the interface note, one ``clk_core``
     pulse for each ``tck`` cycle. The output pins show the shifted values and
     hold them until the next Shift-DR or Capture-DR.
  5. Load the WIR with ``000`` and release the core through a core reset.

Memory BIST
  1. The block must be idle, with the filter clear after the core reset ended
     (``egr_active`` high).
  2. Load instruction ``0100`` (``MBIST_CTRL``) and shift ``01`` (March C-) or
     ``11`` (March C- and the write-mask pass). A run starts when bit 0 goes
     from 0 to 1, so a bit left at 1 must be written 0 first.
  3. Load instruction ``0101`` (``MBIST_STATUS``) and read 16 bits until
     bit 0 (``done``) is 1.
  4. Read ``MBIST_STATUS`` once more, because its bits cross into ``tck``
     through a synchronizer. Bit 1 is ``fail`` and bits ``[15:2]`` flag macros
     0 to 13.
  5. Shift ``00`` into ``MBIST_CTRL`` to hand the macros back, then apply a core
     reset, because the run overwrites the slots and the filter.

.. list-table:: BIST run on the final netlist (``make bist-netlist`` in run release-1.0)
   :header-rows: 1

   * - item
     - result
   * - procedure
     - ``mbist.svf`` replayed, 381 ``tck`` cycles, 33 ``tdo`` bits compared,
       no miss
   * - mode
     - March C- and the write-mask pass (``MBIST_CTRL`` = ``11``)
   * - first read of ``MBIST_STATUS``, after 287 ``tck`` in Run-Test/Idle
     - 0x0001, ``done`` set
   * - second read of ``MBIST_STATUS``, 378 ``clk_core`` cycles later
     - 0x0001: done, no fail, no macro flag
   * - outcome
     - all 14 macros passed

One status read takes 21 ``tck`` cycles (378 ``clk_core`` cycles). With the
wait in Run-Test/Idle cut to 259 ``tck`` the first read missed ``done``, and
with 260 it found it (run bist-wait-1, the same bench on the final netlist
with waits of 250 to 275 ``tck``). The wait of 287 ``tck`` therefore holds
27 ``tck`` of margin, 486 ``clk_core`` cycles.

Rules for the neighbours
------------------------

The block relies on these rules of the interface note, which a top must keep:

- After a core reset, the link layer restarts its sequence numbers at 0. It
  presents store ``n`` only after every store up to ``n - 128`` has been
  presented, and replays a store only while it is at most 255 behind the
  newest store presented.
- The fabric returns egress credits only while ``egr_active`` is high. When
  ``egr_active`` falls it discards its credit state and the writes it has not
  accepted, and once it rises it returns its full buffer depth, which must be
  4 to 32 credits. ``PENDING_ENTRIES + 4`` leaves four credits to passing
  stores however many table entries wait. With every entry waiting, release
  stops until one commits.
- The device grants invalidation credits only while ``dev_ack_ready`` is high,
  at most 16 outstanding. When ``dev_ack_ready`` falls in a core reset it drops
  its cache, discards every acknowledge not yet sent and zeroes its invalidation
  and notice credit counts.
- The device acknowledges every invalidation, also one for a line it has
  evicted, whatever its notices are doing. For a line with a fill outstanding
  it acknowledges only after the fill returns, and drops that fill. An
  invalidation that arrives between an allocate notice and the return of its
  credit is acknowledged at once. An invalidation that arrives after the
  credit has returned, but before the read is sent, is acknowledged at once,
  and the device sends no read for that line.
- The device reads a line only after the credit of its allocate notice has
  returned.
- ``trst_n`` is asserted at every power-up, at least four ``clk_core`` cycles
  before the first core reset ends, also where the TAP is never used. The WIR
  has no other reset at power-up, and one that powers up holding ``WS_EXTEST``
  closes the boundary-cell clock and keeps every port dead.
- ``clk_core`` runs at nine times ``tck`` or more during serial access, the core
  domain is held in reset during a ``WS_EXTEST`` access, and a core reset
  follows every BIST run and every stopped BIST.

What was not checked
--------------------

- ``make handoff-check-bad`` ran on the views of handoff-final, not on those
  of release-1.0, which are identical files. Every broken view failed as it
  must.
- The timing models, the mode constraints and the abstract were written from
  the final layout and read back, not judged by the sign-off command. Its
  figures for this layout are those of run signoff-closure.
- No top was timed with the models, and they were compared with the flat
  timing only for the ports that they leave out, not arc by arc.
- The constraint read-back times at SS only, and it takes the boundary cell
  clock gate as open in shift and capture (section Constraints of each mode).
- The abstract was not used to place or route a top, no sensor was placed in
  the keep-out, and the bump sites were not checked against a package.
- The LEF check knows the open region from the DEF alone. It does not compare
  the OBS with the block's shapes, which is left to the GDS check.
- The netlist check times the block at SS only, with 104.3 ps of setup slack
  on the layout flow's SDC and SPEF (run handoff-final).
- The netlist check counted 61 outputs that drive no load. On an earlier
  layout these were unused carry outputs of adder cells and 16 buffers with
  open outputs. On this layout they were not itemized.
- The clock of each chain flop was traced once, outside any make target
  (section Scan chains).
- The BIST and TAP runs are zero delay, so the 900 MHz BIST and the serial
  access timing rest on static timing.
