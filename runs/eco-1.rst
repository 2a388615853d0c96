eco-1: saturating counters as a functional ECO on release 1.0
==============================================================

Release 1.1 takes the saturating counters (``eco/rtl.patch``) as an ECO on the
final database of release 1.0 (``make eco-layout``, specification section
Release 1.1 ECO). Each layout below was built from the same start, whose DEF
has the release 1.0 checksum (``daf6f8a4...``), and judged by the sign-off
command with ``signoff/srob_eco.toml``. The layout of eco-full-1 is the one
that release-1.1 rebuilt from a clean clone.

What the ECO changed
--------------------

Figures of the sign-off's frozen check and of the ECO stage's log, run
eco-full-1:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - registers whose data pin moved to a new cone
     - 384 (``u_csr.count[0..11][0..31]``)
     -
   * - gates copied from the new netlist
     - 1,532
     -
   * - layout nets that the new cones take
     - 959
     -
   * - cells added (copied gates, 135 repair buffers, 154 spares)
     - 1,821
     - at most 1,900
   * - cells removed (gates that drove only the old cones)
     - 1,324
     - at most 1,550
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 4,047
     - at most 5,000
   * - decap cells
     - 27,235 (100.2 pF), 3,323 fewer
     -
   * - router markers after the ECO route
     - 0
     -

The frozen check kept ports, pins, pin order, outline, clock tree and the
placement of every release 1.0 cell but the 1,324 removed gates, which
``signoff/srob_eco_frozen.toml`` lists by name, and the eleven spare flops,
which it counts as clock tree sinks.

Paths through the changed cones
-------------------------------

``make eco-paths`` times the func mode into the 384 counter flops on the
final database of each release, one corner a session (flow timing, which reads
about 5 ps below sign-off):

.. list-table::
   :header-rows: 1

   * - into ``u_csr.count``
     - release 1.0
     - release 1.1
   * - worst setup at SS
     - +104.1 ps, ``count[4][31]``
     - +158.9 ps, ``count[1][25]``
   * - worst hold at FF
     - +34.3 ps, ``count[4][0]``
     - +33.4 ps, ``count[0][0]``

The new worst counter path is the one that the specification expects: the
carry chain, the all-ones detect at its end, and the enable fanning out to the
bits. The repair bought its time back with SLVT cells on the chain:

::

    u_csr.count[1][2]/QN (SDFHx1_ASAP7_75t_L)          309.0
    _28401_/Y (OR3x1_ASAP7_75t_SL)                       352.1
    eco_573 ... eco_556 (18 OR2/OR3, SLVT)               926.1
    eco_555/Y (OA21x2_ASAP7_75t_SL)                      959.9   detect
    eco_554/Y (INVx2_ASAP7_75t_SL), fanout 21           1012.2   enable
    eco_646/Y (AO332x1_ASAP7_75t_L)                     1078.9
    eco_645/Y (AND2x2_ASAP7_75t_L)                      1103.5
    u_csr.count[1][25]/D, required 1262.4               slack +158.9

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-1.0)
     - release 1.1 (eco-full-1)
   * - setup slack, all modes
     - +109.5 ps, counter carry chain
     - +158.3 ps, ``u_pending_table.valid[15]`` to a device port wrapper cell
   * - hold slack, all modes
     - +12.4 ps
     - +12.9 ps, the same scan shift path
   * - synthesized cells
     - 23,279
     - 23,640
   * - cell area
     - 4,369.8 um2
     - 4,435.9 um2
   * - wire length
     - 271,136 um
     - 282,757 um
   * - workload power
     - 108.72 mW
     - 108.89 mW
   * - static drop, VDD and VSS
     - 1.58% and 1.26%
     - 1.58% and 1.26%
   * - decap
     - 110.0 pF
     - 100.2 pF
   * - spare cells
     - none
     - 154 in 11 clusters
   * - coverage, mutants
     - 99.7%, 97.6%; 29 of 30, 20 of 20
     - the same (run eco-mutants-1)

What failed on the way
----------------------

- The first placement of the new cells averaged each cell with all its
  neighbours. The shared enable logic drew the cones into one spot, and 887
  cells were legalized over 12 rows away. Cells with layout neighbours now stay
  at those.
- The resizer moved 401 release 1.0 cells to make room for its buffers,
  because their lock was lifted after the first legalization. They now stay
  locked until the repaired cells are legalized: 0 moved.
- With decap giving way for 1.25 times the new cells' width, the incremental
  global route overflowed (685) and detailed routing stopped at 2,722 markers,
  most of them end-of-line rules. With twice the width
  it routes with none.
- run eco-slack-1 (repair margin 20 ps): sign-off setup +94.0 ps, 15.5 ps
  below release 1.0, on ``u_csr.count[1][1]`` to ``count[1][10]`` through 19
  OR gates and the enable. A margin of 115 ps then made the repair reach
  release 1.0 cells: it swapped pins on four of them, and a hold margin of
  15 ps, above the 12.2 ps that the flow reads on release 1.0, sent hold
  repair onto old paths. The flow's worst path fell to +33.8 ps on ``u_csr.error_status[0]``,
  which the new cones had loaded with 13 fF on an ingress net. The repair now
  uses sizes, buffers and Vt swaps only, aims at 125 ps, has no hold margin,
  and may buffer the layout nets that the cones tap.
- run eco-check-1: equivalence failed on the 32 bits of ``COUNT[5]``. The
  cones took layout nets by the names of their drivers in the old synthesized
  netlist, and timing repair had rebuilt part of that logic. Nets are now
  matched by the layout's own structure, and equivalence passed (eco-check-2).
  The same run failed the frozen check's list, because decap cells and fill
  are not compared and may not be listed, and counted the spare flops as
  clock tree sinks; the table now lists only the removed gates and the spare
  flops.
- Spare clusters whose units' registers centre over a macro spread over up
  to 50 um. A cluster now goes to the middle of the nearest bins that give up
  decap, and every cluster lies within 8 um.
- run eco-full-1 failed the mutants check: the counter bench was an extra bench
  of the sign-off, and the mutants build benches on a flattened design where
  its deposit into ``dut.u_csr`` cannot resolve. The bench is now a run of our
  own (``make counters-bench``), and eco-mutants-1 passed the mutants check on
  the main bench. No drawn mutant lies in the stop logic.
- The first hand-off of the ECO layout wrote the release 1.0 database and SPEF
  under the release 1.1 name, because the hand-off include exports its layout
  files to sub-makes; its SPEF read-back failed on 2,638 nets. The ECO
  hand-off now names its layout files.

Not checked
-----------

- The counter bench runs on RTL only. On the netlist the stop rests on the
  equivalence checks and on the launch-on-capture patterns that load the
  counters with all ones.
- The spare cells are not exercised: no fix has used one.
- No dynamic drop analysis was run, so the 9.8 pF of decap that gave way is
  judged by charge only.
