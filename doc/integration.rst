Stockerau-ROB integration
=========================

``srob`` is delivered as one flat hardened block in ASAP7, 167.832 x 119.880 um,
with its 14 SRAM macros inside. The accelerator places eight copies, one per
scale-up port. Ingress pins are on the west edge, egress on the east edge below
the 30 x 30 um keep-out, the device port on the south edge, and AXI4-Lite, TAP,
scan, clocks and resets on the north edge. The supplies come from bumps on the
M9 straps. What is seen at the ports and registers is given in the
Stockerau-ROB interface note, and this note only adds what a top needs to place,
time, connect and test the block.

Every figure below comes from the final layout of the frozen design, commit
``3d8f066``, which the whole sign-off passed (run signoff-final in ``runs/``:
setup +86.9 ps, hold +9.5 ps, static drop 1.58%, 0 DRC), read by the runs named
beside it.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/srob/handoff/`` from the
final layout in ``build/srob/final/`` and reads each one back. The tool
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
     - abstract: size, 1,122 signal pins, ``VDD`` and ``VSS`` on M9,
       M1 to M9 closed over the die
     - ``write_abstract_lef -bloat_occupied_layers`` in a router session,
       ``scripts/handoff_lef.tcl``
   * - ``srob_ss.lib``, ``srob_tt.lib``, ``srob_ff.lib``
     - timing model of the block, one corner each
     - ``write_timing_model``, one router session a corner,
       ``scripts/handoff_timing.tcl``
   * - ``srob.v``
     - final netlist
     - copy of the ECO stage's output
   * - ``srob.spef``
     - parasitics of the final layout
     - copy of the ECO stage's output
   * - ``srob.sdc``
     - constraints of the final layout, written flat
     - copy of the ECO stage's output
   * - ``srob_pins.csv``
     - pin order: port, direction, edge, layer, x and y of the pin centre
       in um
     - ``scripts/handoff_pins.py`` from the final DEF
   * - ``scan_chains.txt``
     - the 16 scan chains in shift order from ``scan_in`` to ``scan_out``
     - written by placement when it stitches the chains

The read-back runs in OpenROAD and KLayout, as a top's flow would read the
files:

- the LEF and the three Liberty files load, and each model has exactly the
  LEF's signal pins with the same directions, with ``clk_core``, ``clk_axi``
  and ``tck`` as clock pins;
- every row of the pin order names a LEF pin once, and its point lies on that
  pin's shape and layer;
- the netlist links against the kit's cells and macros, the SDC reads with no
  missing object, and every driver with a load has parasitics in the SPEF;
- every entry of the chain list is a scan flop or lockup latch of the netlist,
  and each chain holds the length that it states;
- the GDS has one top cell of the LEF's size, with both macros.

``make handoff-check-bad`` runs the same checks on an abstract without ``tdo``
and ``VSS``, on a chain list that gives chain 5 one flop too many, and with a
GDS size that is wrong, and passes only when each of them fails.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``srob_ss.lib``
     - SS, 0.63 V, 100 C
     - 74.4
     - -11.3
   * - ``srob_tt.lib``
     - TT, 0.70 V, 25 C
     - 191.5
     - -9.1
   * - ``srob_ff.lib``
     - FF, 0.77 V, 0 C
     - 258.0
     - -11.6

The slacks are those of the session that wrote each model (run:
``make handoff``). The models are written from the final SDC with its
``set_driving_cell`` lines removed (``build/srob/handoff_views.sdc``), because
a driving cell on the clock port would be counted into every arc of the model,
and each corner is written in a session of its own, because a model takes its
clock-to-output from every corner that is loaded. Without the driving cells the
inputs switch with an ideal edge, so the hold slack of the session is lower
than the ECO stage's 6.2 ps. Its worst path runs from ``scan_in[7]`` through a
port buffer to a scan flop. The model carries that hold requirement on
``scan_in[7]``, and the top must meet it.

Note the following when the models are used:

- Times are in ps and capacitances in fF. A top that reads the macros' Liberty
  (in ns) must read a cell library first, because the first Liberty read sets
  the time unit.
- The SDC is the flow's own mode, in which ``scan_en`` and ``scan_mode`` are
  free, so the models also carry the scan paths timed at the functional period.
- All three models use the one SPEF of the final layout, which was extracted
  at a single RC corner.
- The router warns that path exceptions with ``-through`` or ``-to`` are left
  out of the model, so the model can be tighter than the block.
- The macro views have a typical corner only, so every path through a macro is
  an estimate at SS and FF.

Pins
----

Pins sit on the 48 nm track pitch, on M4 at the west and east edges and on M5
at the north and south edges. The pin order file lists them clockwise from
the north-west corner, along each edge.

.. list-table:: Pins as built (run: ``make handoff``)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north, west of the keep-out
     - M5
     - 149
     - AXI4-Lite, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, clocks, resets
   * - east, below the keep-out
     - M4
     - 619
     - ``egr_*``
   * - south, west of the filter
     - M5
     - 96
     - ``dev_*``
   * - west
     - M4
     - 258
     - ``ing_*``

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
     - active low, asserted before the TAP is first used (or ``tms`` high for
       five ``tck`` cycles)
   * - ``scan_en``, ``scan_mode``
     - low in function

Power
-----

The block has one supply pair. M8 and M9 carry a mesh with a strap of each net
every ninth of the bump pitch, and the M9 straps are the block's supply pins.
The abstract closes every layer from M1 to M9 over the die, so the top routes
nothing across the block and joins the supplies only through the bumps.

.. list-table:: Supply pins and bump sites (run: ``make handoff``; sites from the floorplan stage)
   :header-rows: 1

   * - net
     - pin shapes
     - bumps
     - bump x (um)
     - bump y (um)
   * - ``VDD``
     - 31 M9 straps
     - 8
     - 10.522, 60.526, 110.530, 160.534
     - 38.194, 88.198
   * - ``VSS``
     - 31 M9 straps
     - 9
     - 35.524, 85.528, 135.532
     - 13.192, 63.196, 113.200

Each net's bumps stand 50 um apart, and the ``VSS`` sites are offset from the
``VDD`` sites by 25 um in x and y. The static IR-drop limit of the
specification is held by the block alone. A top that adds its own drop must
share out the limit between the levels.

Scan chains
-----------

There are 16 chains of 374 scan flops each, 5,984 in all, stitched in
placement order. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The
first four chains begin with the boundary cells of the wrapper, ahead of any
core flop. The table is read from the chain list that ``make handoff`` checks
against the final netlist. The clock of each flop was traced once in a router
session on the final layout, which no make target repeats.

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
   * - 4 to 8, 10 to 15
     - 374
     - core flops on ``clk_core``
     -
   * - 9
     - 374
     - 74 ``clk_axi`` flops of ``u_csr``, then the lockup latch
       ``scan_lockup_9_0``
     - 300 core flops on ``clk_core``

The lockup latch is the only one and is not counted in the length. Shift runs
at 100 MHz with ``scan_mode`` high. In launch-on-capture ``scan_en`` falls at
shift speed and two ``clk_core`` pulses at speed launch and capture. The shift
simulation passed both flushes through all 16 chains on the final netlist
(run: ``make scan-shift NETLIST=build/srob/final/srob.v
SCAN_CHAINS=build/srob/scan_chains.txt``).

TAP procedures
--------------

The instruction codes, the data registers and the wrapper instructions are in
the interface note, section Test access. Data registers shift from ``tdi``
toward ``tdo``, least significant bit first. The procedures below start from
Run-Test/Idle after a TAP reset.

Read IDCODE
  The TAP reset selects ``IDCODE``. Go to Shift-DR and shift 32 bits. The value
  is 0x15B0_B001.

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

.. list-table:: BIST run on the final netlist (run: ``make bist-netlist NETLIST=build/srob/final/srob.v``)
   :header-rows: 1

   * - item
     - result
   * - mode
     - March C- and the write-mask pass (``MBIST_CTRL`` = ``11``)
   * - ``done`` first read as 1
     - 14th status read, 5,473 ``clk_core`` cycles after the ``MBIST_CTRL``
       scan ended
   * - second read of ``MBIST_STATUS``
     - 0x0001: done, no fail, no macro flag
   * - outcome
     - all 14 macros passed

One status read takes 21 ``tck`` cycles (378 ``clk_core`` cycles), so the run
ended between 5,095 and 5,473 cycles after the start. The same count was
measured on the placed netlist.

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
  4 to 32 credits (``PENDING_ENTRIES + 4`` keeps the full rate while every
  table entry waits).
- The device grants invalidation credits only while ``dev_ack_ready`` is high,
  at most 16 outstanding. When ``dev_ack_ready`` falls in a core reset it drops
  its cache, discards every acknowledge not yet sent and zeroes its invalidation
  and notice credit counts.
- The device acknowledges every invalidation, also one for a line it has
  evicted, whatever its notices are doing. For a line with a fill outstanding
  it acknowledges only after the fill returns, and drops that fill. An
  invalidation that arrives between an allocate notice and the return of its
  credit is acknowledged at once.
- The device reads a line only after the credit of its allocate notice has
  returned.
- ``clk_core`` runs at nine times ``tck`` or more during serial access, the core
  domain is held in reset during a ``WS_EXTEST`` access, and a core reset
  follows every BIST run and every stopped BIST.

What was not checked
--------------------

- The sign-off figures of this layout are in ``runs/signoff-final.rst``. The
  timing models and the abstract were written from it and read back, not
  judged by the sign-off command.
- The timing models were read back for pins and clocks only. No top was timed
  with them, and they were not compared with flat timing of the block.
- The abstract was not used to place or route a top, and the bump sites were
  not checked against a package.
- The netlist check times the block at SS only, with 59.9 ps of setup slack
  on the hand-off SDC and SPEF.
- The netlist check counted 61 outputs that drive no load. On the earlier
  layout these were unused carry outputs of adder cells and 16 buffers with
  open outputs; on this layout they were not itemized.
