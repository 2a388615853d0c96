Stockerau-ROB verification
==========================

The design is checked at four levels: two protocol models before the RTL, a
self-checking testbench on the RTL and on the netlists, the sign-off command's
mutants, coverage and gate simulation, and the project's own netlist runs for
scan, unknowns and memory BIST.

Testbench
---------

The testbench (top ``srob_tb``) was written from the interface note and the
specification, not from the RTL. Every run resets all three domains, waits for
the filter clear, and compares every egress write, invalidation, acknowledge
and notice credit with the reference model as it happens. At the end of a run
every counter, ``ERROR``, ``HIGH_WATER``, ``OCCUPANCY`` and ``ID`` is read over
AXI and compared with the model. The latency bound of 8 edges and the order
rules are assertions. The link agent presents stores out of order within the
window, the device model keeps a cache with fill latency and obeys the device
rules of the interface note, and the fabric model grants credits only while
``egr_active`` is high.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 64 24

   * - run
     - what it does
     - review findings

   * - ``workload``
     - 600 back-to-back stores with no hit and no back-pressure (ing_ready must stay high, every store at most 8 edges head to egress, FIGURE cycles_per_store and head_to_egress_cycles, COUNT[8] = 0), then 600 stores with every second one hitting one of 300 device lines, between FIGURE power_window_start_ns and power_window_end_ns
     - R14, R19

   * - ``order``
     - 1,152 stores in shuffled blocks of 64 with idle gaps, past two wraps of the 9-bit sequence number; stores that arrive after all older ones left must reach the egress within 8 edges; head held for an egress credit while 128 stores fill every slot (OCCUPANCY 128), then head + 128 must stall with at most two flits taken and leave after release, COUNT[9] = 0, HIGH_WATER 128; a store held in a table entry (acknowledge withheld) stalls the store 128 later on its slot (OCCUPANCY one slot and one entry)
     - R20, window rule

   * - ``merge``
     - bursts of 2 to 9 stores to a device line with 0 to 2 idle cycles between stores (merge writes in every flit phase), acknowledge delays swept 3 to 19; backlogs of 24 stores to one line draining one a cycle while the acknowledge lands (delays 3 to 10); with the acknowledges withheld and a fabric depth of 20, 15 hits take entries and 30 more stores merge into them, then 3 more hits fill the sixteenth entry and hold the head (OCCUPANCY 16 entries and 18 slots, COUNT[8] > 0)
     - R1, R2, R6

   * - ``credits1, credits2, credits4``
     - fabric depth 1, 2 and 4, half of 360 stores hitting 32 device lines that the device fetches again after each invalidation; no write without a credit, COUNT[8] > 0 at depths 1 and 2
     - R4, R19

   * - ``notices``
     - clear of X queued on a busy bank against evict X and allocate Z into the same way (both orders, random offset), evict X then allocate X on a busy bank while a store to X hits, two allocates and two evicts queued on one bank behind a 40-store backlog (evicted lines must then miss, allocated ones hit), invalidations while fills are outstanding (fill latency 30 to 60), a hot line streaming while its allocate waits, random notices on four sets while stores hit them
     - R3, R5, R10, R12, R13, R21

   * - ``replays``
     - replay of store 2 after stores 0 to 3 left (slot free), replays up to 150 behind among new stores, duplicates while the head waits for a credit (OCCUPANCY 20 slots), unexpected acknowledges; COUNT[9], COUNT[10] and ERROR exact, ERROR write-one-to-clear
     - R7

   * - ``resets``
     - core reset in mid-traffic with entries waiting and fills outstanding (fabric pulses credits while egr_active is low, a header waits at the ingress through reset and clear); AXI reset with a read outstanding, AXI outputs low in reset, and a read in the first cycle after; a WIR scan that holds WS_EXTEST in its shift register through 20 tck in Pause-DR while traffic runs (the WIR changes only at Update-DR); WP_INTEST and WP_EXTEST loaded during traffic with scan_mode low; TAP reset with BYPASS and WP_EXTEST loaded and an IDCODE scan right after; traffic checked throughout
     - R8, R22, R23

   * - ``tap``
     - IDCODE (also read with a stop in Pause-DR), Capture-IR 0001, BYPASS (1111 and an unused code), WIR write and read back, WBY, WS_EXTEST serial access of the 973-cell WBR with rst_core_n held low (input capture of both polarities, a pattern shifted through whole, output pins holding the shifted values over 216 core cycles in Run-Test/Idle), MBIST without and with the mask pass polled to done with fail 0 (each run at least 2,560 core cycles, the mask pass longer), core reset and traffic after
     - R24

   * - ``random``
     - random fabric depth 4 to 8, invalidation credits 1 to 4, acknowledge delays, ingress bubbles, shuffled blocks of 16, 40% device lines on six sets with random evicts and allocates, random re-sends
     - all rules together

   * - ``csr``
     - ID, address bits [1:0] ignored, SLVERR and zero on unmapped addresses, write to ID ignored, CONTROL with strobes ignored and address before or after data, a read and a write at once, FREEZE holds every counter, CLEAR idle and among stores, ERROR bits from evict mismatch, allocate over a valid way and an unexpected acknowledge, write-one-to-clear of one bit at a time with the others staying set and the counters unchanged, core reset clears counters and ERROR but not CONTROL, AXI reset clears CONTROL; then filter parity errors from the macro model's fault hook in way 1 of bank 1 set 169 and way 0 of bank 2 set 100: a lone store to each set must hit, send one spare invalidation of its line and commit after the acknowledge, with COUNT[7] one up and ERROR exactly bit 4; two stores to one line of the first set merge into one entry and set bit 4 again after the clear; a store to the next set of that bank must pass with no hit
     - registers, filter parity

The reference model and the bench check these rules in every run:

- Each egress write of a line carries the next run of that line's stores in
  sequence order, with the OR of their byte enables and the youngest byte for
  each enabled byte. A run of more than one store must be a commit, following
  the acknowledge of an invalidation of that line.
- No write leaves before every older store has arrived.
- A store to a line whose allocate completed before the store arrived, with no
  evict, overwrite or invalidation since, must be invalidated. A store to a
  line whose evict completed before it arrived, with no allocate since, must
  not be. An invalidation names only a line that the device allocated.
- The device never keeps a copy read before a write of that line left the
  egress. At most one invalidation is sent per credit, and notice credits come
  four at the end of the clear and then one per notice, in order.
- No egress write is sent without a credit, and no credit is used before
  ``egr_active`` rises.
- Ready and credit outputs are low while ``rst_core_n`` is low, ``egr_active``
  and ``dev_ack_ready`` are high from the end of the clear until the next
  reset, and no control output is unknown once reset has acted.

No pin can write a filter word with odd parity, so the ``csr`` run plants the
parity errors with a hook in the behavioural model of the filter macro. It is
off unless the run gives ``+filter_fault_index`` and ``+filter_fault_bit`` (and
``+filter_fault_index2``, ``+filter_fault_bit2`` for a second fault). The model
instance whose path names the bank then sets that bit again half a cycle after
every write of the word, as a cell stuck at 1 would. The path is searched
because instance names differ between the RTL and the flat netlists. The hook
acts in the RTL, in both netlists and in both simulators.

These are not reached by any run: a failing BIST run (no memory fault can be
planted from the ports; the netlist BIST run covers it), and a ``CLEAR`` or an
``ERROR`` write landing in the exact cycle of an event.

Coverage and mutants
--------------------

The sign-off command measures coverage over all twelve runs and draws 30
mutants over all modules and 20 more in control logic. The figures below are
from run bench-2 in ``runs/`` (``--only design,bench,coverage,mutants``), on the
bench with both parity faults. The whole sign-off runs of ``runs/`` repeat
them.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines covered
     - 99.7% (761 of 763)
     - 90%
   * - branches covered
     - 97.6% (407 of 417)
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 26
   * - mutants caught, control logic
     - 20 of 20 (2 more proved equivalent)
     - 14

The two uncovered lines are the Pause-IR and Exit2-IR states of the TAP.

The parity error taken as a hit (``u_filter``, the way 0 term of ``way_hit``
stuck at 0) is now caught by the ``csr`` run. A first run with one fault, in
way 1 only, left this mutant alive (run bench-2a, 28 of 30), which is why the
run plants one fault in each way.

One mutant survives, an inverted clock at entry 4's field clock gate
(``u_pending_table``). The entry's line, slot and way are then written at the
falling edge of the cycle that allocates the entry, half a cycle early, while
the entry is still invalid. Every reader that samples these fields at the next
rising edge is qualified by the valid bit (the match and allocate compares, the
invalidation and clear selects) or is used only for a commit or a merge write
(``view_line``, and ``view_slot`` through ``r6_target``). The interface note
gives no reader that sees a field in the cycle it is written, so no test can
catch it at the pins.

We compared the outputs instead. ``tests/cases/trace_diff.sh`` runs every bench
run on the RTL and on a copy with ``tests/cases/pending_table_entry4_clock.patch``
applied, writes every output pin at each falling edge of ``clk_core`` and at
each change (``tests/cases/output_trace.sv``), and compares the two traces. The
traces are identical in all twelve runs. A probe of the same runs
(``tests/cases/entry4_probe.sv``, a second top beside the bench) counted 48
allocations of entry 4 (46 in ``workload``, one each in ``merge`` and
``resets``), 42 of them with ``view_index`` at 4, so the early write reached the
unqualified ``r6_target`` register 42 times. The other nine runs never allocate
entry 4 and add nothing to this comparison. It shows equivalence over these runs
only, not for every input, and the sign-off command still counts the mutant as a
survivor. By reasoning, not by a run: with ``scan_en`` high while the core runs,
which is not a functional mode, every entry loads in every cycle, and entry 4
would present its fields a cycle early on ``dev_inv_addr``. No run holds
``scan_en`` high outside a core reset.

The comparison fails on a bad input. With the enable of entry 4's field gate
tied high (``tests/cases/pending_table_entry4_enable.patch``) the traces differ
in ``workload``, ``merge`` and ``resets``, and the script exits 1.

Gate simulation (all twelve runs on the synthesized and the final netlist, from
three random starts and from all ones) is part of the whole sign-off. With the
parity faults in the ``csr`` run it passed all 24 items on the frozen layout
(run bench-2, ``--only gatesim``). The
``csr`` run also passed in the simulator, four-state from unknown, from three
random starts and from all ones, on both netlists of that layout.

Netlist runs of our own
-----------------------

The sign-off command does not trace scan chains or run the BIST on a netlist,
so these runs stand beside it (``tests/tests.mk``). Each has a bad input that it
must fail, which ``make netlist-checks-bad`` runs.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input that must fail
   * - ``scan-shift``
     - all 16 chains flushed from ``scan_in`` to ``scan_out`` with a pattern
       and its complement, lengths against the chain list
     - a chain list one flop long, and a stuck scan input
   * - ``xprop``
     - four-state run from power-up: no unknown control output after each
       reset has acted, ready and credit outputs low during a core reset
     - an open data pin on ``egr_valid``, a core reset pin held high, stuck
       test outputs
   * - ``bist-netlist``
     - March C- and the mask pass at 900 MHz on all 14 macros, started,
       polled and read through the TAP by replaying ``procedures/mbist.svf``
     - a stuck bit in one payload macro and one filter bank, which must fail
       the SVF compare of exactly that macro's status bit
   * - ``tap-netlist``
     - ``idcode.svf``, ``bypass.svf`` (``BYPASS`` and the ten unused codes)
       and the four WIR loads, 566 ``tdo`` bits
     - a wrong ``IDCODE`` in the SVF file
   * - ``ws-extest-netlist``
     - ``ws_extest.svf``: three scans of the 973-cell boundary register (the
       last a 1,946-bit flush), 3,178 ``tdo`` bits compared, all 666 output
       pins checked after each Update-DR
     - a capture input of the ``dev_ntc_addr[17]`` cell held at 0, and the
       ``egr_data[300]`` output cell held at 0
   * - ``loc-netlist``
     - launch-on-capture in ``WP_INTEST`` and ``WP_EXTEST``: 16 random
       patterns a mode loaded at 100 MHz, two ``clk_core`` edges 1.111 ns
       apart, every scan flop unloaded and every output pin compared with
       the RTL loaded by name from the chain list and stepped two cycles
       (191,488 flop bits and 45,248 output bits)
     - the data pin of ``u_release.r4_line[17]`` held at 0, which must fail
       at that flop's chain and bit
   * - ``layout-figures``
     - utilization less the keep-out, SLVT share (at most 35%), clock skew and
       insertion delay
     - a small layout that breaks all three

In CI they run on the placed netlist, zero-delay with 10 ps on flop outputs.
``make signoff`` runs them on the final netlist, and runs ``loc-netlist`` again
on the final layout's delays (``loc-netlist-layout-ss`` and ``-ff``: SDF written
from the final SPEF at SS and at FF, with the simulator's timing checks). The
BIST, TAP and ``WS_EXTEST`` runs stay zero-delay, so their speed rests on static
timing.

The launch-on-capture expected values come from the RTL. Both runs start from
the same state: the same words in all 14 macros and their read registers, the
TAP and wrapper reset by ``trst_n`` and set by the same TAP sequence, the first
synchronizer stages held by static ``tck``-domain values, and the reset pins
high with ``scan_mode`` bypassing the reset synchronizers. Any unknown bit at
unload counts as a miss. Known limits of the run:

- The shift path's polarity is read from the netlist after a flush, so an
  inversion added on the shift path would not be seen (``scan-shift`` covers
  the chains).
- ``clk_axi`` rises once, with the capture edge, so AXI-to-AXI paths are not
  tested at speed.
- The patterns are random, not ATPG, and no fault coverage is measured.
- The RTL run switches off the design's own assertions, which random loaded
  states break.

In ``WS_EXTEST`` the 40 ``dev_inv_addr`` cells capture an unreset pending-table
line and are masked in the SVF compare, as are the 616 egress line cells in
the first scan. The four ready and credit outputs read low at the pins during
the access, because the core is held in reset, so their cells are seen at
``tdo`` only.

Event counters of release 1.1
-----------------------------

From release 1.1 the twelve event counters stop at 0xFFFF_FFFF and hold there
(Stockerau-ROB interface, Registers). ``CLEAR``, ``FREEZE`` and a core reset
act on a stopped counter as on any other. No run of ``srob_tb`` comes near
2^32 events, and that bench may not reach inside the design, so release 1.1
has a second bench, ``srob_counter_tb``, which loads the counters by a
backdoor deposit. It is added to the release 1.1 sources by ``eco/tb.patch``
and runs in the simulator on those sources (``make counters-bench``, in CI).
The sign-off command does not run it: its mutants check builds every bench on
a flattened copy of the design, where ``dut.u_csr`` does not exist, and the
first full sign-off of release 1.1 (run eco-full-1) stopped there with
``Can't find definition of 'u_csr' in dotted scope/variable: 'dut.u_csr'``.
The stop logic's mutants are therefore our own hand mutants below, and the
sign-off's mutants check draws its mutants against ``srob_tb`` alone.

The bench drives the pins with small agents of its own: a link that queues
flits, a fabric that returns egress credits, a device that grants credits,
sends notices and acknowledges on demand, and an AXI master. Its traffic is
made of steps, and each step is one kind of counted traffic at the pins. At
the start of the run every step is run once after a ``CLEAR``, and its counts
must match what the interface note gives before the bench uses them as that
step's events. A model of the twelve counters then adds these events step by
step, stops at all ones and ignores events while ``FREEZE`` is set. Every
check reads all twelve counters over AXI and compares them with the model.

.. list-table:: Steps and their events
   :header-rows: 1

   * - step
     - traffic at the pins
     - events
   * - cold store
     - one store to a line that the device never allocated
     - ``COUNT[0]``, ``[1]``, ``[3]`` one each
   * - allocate notice
     - allocate of a new device line, until its credit returns
     - ``COUNT[6]`` one
   * - hit
     - a store to that line, with the acknowledge held back
     - ``COUNT[0]``, ``[1]``, ``[4]``, ``[7]`` one each
   * - merge
     - a store to the line of the waiting entry
     - ``COUNT[0]``, ``[1]``, ``[2]`` one each
   * - duplicate
     - store n+1, its second copy while it waits in its slot, then store n
     - ``COUNT[0]``, ``[1]``, ``[3]`` two each, ``COUNT[10]`` one
   * - replay
     - a second copy of the newest released store
     - ``COUNT[9]`` one
   * - acknowledge
     - acknowledge of the oldest waiting entry, then its commit write
     - ``COUNT[5]``, ``[11]`` one each
   * - held store
     - a store with every egress credit spent, then one credit d edges
       after its header is queued
     - as a cold store, and ``COUNT[8]`` d - 1 for d of 2 or more

All twelve kinds of counted event come from real traffic through the pins.
The interface note leaves two counts open, and the calibration accepts either
value. In this RTL a merging store adds nothing to ``COUNT[7]``, and a re-sent
header adds nothing to ``COUNT[0]``. For ``COUNT[8]`` the calibration tries
credit delays of 0 to 9 edges, checks that each edge adds at most one held
cycle, and takes d = 2 for one held cycle and d = 5 for four.

Counters are loaded by a hierarchical write into ``dut.u_csr.count``, because
no run can count 2^32 events. The write is made at the falling edge of
``clk_core``, half a cycle away from the edge at which the register updates,
and only while no clear is on its way. An event at the next rising edge then
counts from the loaded value. No event is made by a write or a force.

Tests
~~~~~

The results below are from ``make counters-bench`` in run counters-1 (log in
``build/tests_counters/counters_bench.log``), seed 1, 19,485 core edges. CI
runs the same targets on every change.

.. list-table::
   :header-rows: 1

   * - test
     - what it does
     - result
   * - stop
     - all twelve loaded with 0xFFFF_FFFD, then one round of traffic with
       24, 24, 6, 15, 3, 3, 3, 3, 4, 3, 3 and 3 events on ``COUNT[0]`` to
       ``[11]``, so every counter reaches the stop and takes one event or
       more there
     - all read 0xFFFF_FFFF
   * - clear of stopped counters
     - ``CLEAR`` on the stopped counters, then the same round
     - all read 0 after the clear, then their own event counts
   * - carry into bit 31
     - all loaded with 0x7FFF_FFFE, then the same round
     - all read 0x7FFF_FFFE plus their events
   * - one event, then two
     - each counter loaded with 0xFFFF_FFFE, then a step that is exactly one
       of its events, twice
     - all twelve read 0xFFFF_FFFF after one event and 0xFFFF_FFFF after two
   * - ``FREEZE`` one below the stop
     - as above, with ``FREEZE`` set for two steps first
     - all twelve hold 0xFFFF_FFFE while frozen, then read 0xFFFF_FFFF after
       one event and after two
   * - clear against an event
     - counters loaded with 0xFFFF_FFFF, a step, and a ``CLEAR`` placed on
       the edge of one of the step's events
     - every counter had an event in the clear cycle and read 0, except
       ``COUNT[8]``, which read 3 for its three held cycles after the clear
   * - core reset
     - a core reset of stopped counters, then one cold store
     - all read 0, then 1 on ``COUNT[0]``, ``[1]`` and ``[3]``

The clear against an event needs to know which edge the clear acts on, and
the pins cannot show it. The bench reads the clear pulse and the event
inputs of ``u_csr`` by name, times each step once without a clear, and then
aims the ``CONTROL`` write at each event in turn, trying the neighbouring edges
if it misses. A counter must then read the number of its events after the
clear cycle. The verdict is the AXI read, but the expected value of this test
comes from the probe. Before this bench no run reached a ``CLEAR`` in the
cycle of an event.

Release 1.0
~~~~~~~~~~~

``make counters-bench-old`` runs the same bench on the RTL of release 1.0 and
passes only when the run fails on a counter that wrapped. It failed with 58
misses and ``BENCH FAIL``. The first miss is::

    COUNT MISS COUNT[0] read 00000015, expected ffffffff (from fffffffd, every counter past the stop)

The other eleven counters of that round miss too, and every counter with three
events reads 00000000. The misses break down as follows:

- 12 in the stop test
- 12 in the one-then-two test, where each counter reads 0xFFFF_FFFF and then 0x0000_0000
- 12 in the ``FREEZE`` test, with the same two values
- 22 in the timing runs of the clear test, where the counters start at 0xFFFF_FFFF

The calibration, the carry test, the clear of counters and the clear against
an event pass on release 1.0.

Hand mutants
~~~~~~~~~~~~

``make counters-mutants`` applies each patch ``tests/cases/counters_mutant_*.patch``
to its own copy of the release 1.1 sources and runs the bench. A mutant is
caught when the run fails with ``BENCH FAIL``. All ten were caught, in 137 s
of wall time for the ten runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change in ``srob_csr``
     - misses
     - first miss
   * - ``stop_removed``
     - stop detect tied low
     - 58
     - stop test, ``COUNT[0]`` read 00000015
   * - ``stop_inverted``
     - stop detect inverted
     - 48
     - calibration, ``COUNT[0]`` read 0 after one cold store
   * - ``stop_31_bits``
     - detect on bits 30 to 0
     - 16
     - carry test, ``COUNT[0]`` read 7fffffff, expected 80000016
   * - ``stop_at_fffffffe``
     - stop at 0xFFFF_FFFE or above
     - 139
     - stop test, ``COUNT[0]`` read fffffffe
   * - ``stop_counters_0_to_7``
     - stop on ``COUNT[0]`` to ``[7]`` only
     - 16
     - stop test, ``COUNT[8]`` read 00000001
   * - ``stop_neighbour``
     - detect on the next counter's bits
     - 41
     - stop test, ``COUNT[0]`` read 00000014
   * - ``stop_registered``
     - detect registered, a cycle late
     - 3
     - stop test, ``COUNT[8]`` read 00000000
   * - ``stop_over_clear``
     - the stop holds a counter against ``CLEAR``
     - 168
     - clear of stopped counters, ``COUNT[0]`` read ffffffff
   * - ``freeze_dropped``
     - ``FREEZE`` left out of the enable
     - 12
     - ``FREEZE`` test, ``COUNT[0]`` read ffffffff, expected fffffffe
   * - ``clear_counts_event``
     - the clear loads the event of its own cycle
     - 12
     - clear against an event, ``COUNT[0]`` read 00000001

Only the clear against an event catches ``clear_counts_event``, and only the
four held cycles in a row of ``COUNT[8]`` catch ``stop_registered``.
``make counters-mutants-bad`` gives the runner a rewrite of the stop detect as
a compare with 0xFFFF_FFFF, which changes nothing. The runner reported it as
survived and failed, as it must.

Not checked
~~~~~~~~~~~

- The bench runs on RTL only, since its hierarchical names do not exist in a
  netlist. On the final netlist of release 1.1 the stop is shown by the
  equivalence checks against the patched RTL and by the launch-on-capture
  run, whose odd patterns load every counter with all ones or all ones less
  one (``LOC_PRESET``).
- The latency of ``CLEAR`` and ``FREEZE`` against the bound of four core
  cycles is not checked. The bench waits eight edges after each write.
- ``ERROR``, ``HIGH_WATER`` and ``OCCUPANCY`` are not read by this bench.
- All runs use seed 1.
- ``srob_tb`` and its reference model needed no change, because no run of
  theirs counts more than a few thousand events.
- The clear against an event takes its expected value from a probe of
  ``u_csr``'s clear pulse and event inputs, not from the pins.

Identification of release 1.2
------------------------------

Release 1.2 changes two constants of the release 1.1 RTL and nothing else.
``ID`` reads 0x5A0B_0102 and the IDCODE is 0x25B0_B001 (Stockerau-ROB
interface, Identification by release). ``eco/metal/tb.patch`` brings
``srob_tb`` to these values. It is applied after the RTL patch of release 1.2
to the copy in ``build/metal/src`` (``make metal-sources``), so ``tb/`` stays
as released, and the sign-off design file of release 1.2 names the patched
bench. The bench reads the two constants in these places:

.. list-table::
   :header-rows: 1

   * - run
     - reads
   * - every run
     - ``ID`` at each counter check, which every run makes at least once
   * - ``csr``
     - ``ID`` after reset at 0x000 and at 0x003, after a write to it, and
       beside a ``CONTROL`` write in either order
   * - ``resets``
     - ``ID`` in the first read after an AXI reset, and IDCODE in the first
       scan after ``trst_n`` with ``BYPASS`` and ``WP_EXTEST`` loaded
   * - ``tap``
     - IDCODE after five ``tck`` with ``tms`` high, then with a stop in
       Pause-DR, after ``trst_n`` with ``BYPASS`` loaded, and after five
       ``tck`` with ``tms`` high with ``WIR_ACCESS`` loaded

The last two IDCODE reads are new in release 1.2. Both start in
Run-Test/Idle with no instruction scan, so the reset alone must select
IDCODE. Every miss names the value read and the value expected. A miss at an
unaligned address now names the register and the address. In the bench of
release 1.1 a miss at 0x003 was named ``COUNT[1073741760]``.

Runs
~~~~

``make metal-bench`` runs ``csr``, ``tap`` and ``resets`` in the simulator on
the release 1.2 sources, with the parity faults of the design file for
``csr``. The sign-off command's design and bench checks of release 1.2
(``signoff/srob_metal.toml``, ``--only design,bench``) built the patched bench
in Verilator and ran all twelve runs.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run
   * - ``make metal-bench``
     - ``csr``, ``tap`` and ``resets`` BENCH PASS, in 5, 32 and 12 s
     - metal-bench-1
   * - sign-off, design and bench
     - 14 of 14 and 17 of 17 items passed, every run BENCH PASS. ``tap``
       ends at 68 us of simulated time (66 us in run eco-full-1)
     - metal-signoff-bench-1
   * - ``make metal-bench-old``
     - release 1.1 fails, 8 misses in ``csr`` and 5 in ``tap``, each on
       ``ID`` or IDCODE
     - metal-bench-1
   * - ``make metal-mutants``
     - 11 of 11 hand mutants caught
     - metal-bench-1
   * - ``make metal-mutants-bad``
     - the equivalent rewrite reported as survived, and the runner failed
     - metal-bench-1

Release 1.1
~~~~~~~~~~~

``make metal-bench-old`` runs the release 1.2 bench on the release 1.1 RTL
(``build/eco/src``). It passes only when ``csr`` fails on ``ID`` and ``tap``
on IDCODE, and when every miss of both runs is one of the two constants. The
first miss of ``csr`` is::

    BENCH ERROR edge 281: ID reads 5a0b0100, expected 5a0b0102

The other seven are the same message, one of them as ``ID at 003``. The
``tap`` run gives::

    BENCH ERROR edge 1050: IDCODE after the TAP reset reads 15b0b001, expected 25b0b001
    BENCH ERROR edge 1788: IDCODE read with a stop in Pause-DR gave 15b0b001, expected 25b0b001
    BENCH ERROR edge 4255: IDCODE after trst_n with BYPASS loaded reads 15b0b001, expected 25b0b001
    BENCH ERROR edge 8701: IDCODE after five tck with tms high and WIR_ACCESS loaded reads 15b0b001, expected 25b0b001
    BENCH ERROR edge 60933: ID reads 5a0b0100, expected 5a0b0102

Both runs end with ``BENCH FAIL``. The target took 50 s.

Hand mutants
~~~~~~~~~~~~

``make metal-mutants`` applies each patch ``tests/cases/metal_mutant_*.patch``
to its own copy of the release 1.2 sources and runs ``csr``, ``tap`` and
``resets`` on it, in that order. A mutant is caught when a run fails with
``BENCH FAIL``. In CI the later runs are left out once one has caught the
mutant; with ``METAL_MUTANT_ALL=1`` every run is made. Run metal-bench-1 made
all 33 runs and caught all eleven mutants in 8 min 46 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - value
     - misses in ``csr``, ``tap``, ``resets``
     - first miss
   * - ``id_minor_00``
     - ``ID`` 0x5A0B_0100
     - 8, 1, 2
     - ``ID reads 5a0b0100``
   * - ``id_minor_03``
     - ``ID`` 0x5A0B_0103
     - 8, 1, 2
     - ``ID reads 5a0b0103``
   * - ``id_major_02``
     - ``ID`` 0x5A0B_0202
     - 8, 1, 2
     - ``ID reads 5a0b0202``
   * - ``id_block_bit16``
     - ``ID`` 0x5A0A_0102
     - 8, 1, 2
     - ``ID reads 5a0a0102``
   * - ``id_block_bit31``
     - ``ID`` 0xDA0B_0102
     - 8, 1, 2
     - ``ID reads da0b0102``
   * - ``idcode_version_1``
     - IDCODE 0x15B0_B001
     - 0, 4, 1
     - ``IDCODE after the TAP reset reads 15b0b001``
   * - ``idcode_version_3``
     - IDCODE 0x35B0_B001
     - 0, 4, 1
     - ``IDCODE after the TAP reset reads 35b0b001``
   * - ``idcode_version_0``
     - IDCODE 0x05B0_B001
     - 0, 4, 1
     - ``IDCODE after the TAP reset reads 05b0b001``
   * - ``idcode_part_bit12``
     - IDCODE 0x25B0_A001
     - 0, 4, 1
     - ``IDCODE after the TAP reset reads 25b0a001``
   * - ``idcode_manufacturer_bit1``
     - IDCODE 0x25B0_B003
     - 0, 4, 1
     - ``IDCODE after the TAP reset reads 25b0b003``
   * - ``idcode_bit0_cleared``
     - IDCODE 0x25B0_B000
     - 0, 4, 1
     - ``IDCODE after the TAP reset reads 25b0b000``

Version 3 is also the value that keeps bit 28 of version 1 and sets bit 29,
so one patch stands for both. ``make metal-mutants-bad`` gives the runner
both constants written as concatenations of their fields, with the same
values. The runner reported it as survived and failed, as it must.

Not checked
~~~~~~~~~~~

- The sign-off's coverage, mutants and gate simulation were not run on the
  release 1.2 bench.
- In the simulator only ``csr``, ``tap`` and ``resets`` ran. The other nine
  runs read ``ID`` only at their counter checks, and they ran in the
  sign-off's bench check alone.
- The bench runs on RTL only. No netlist of release 1.2 was simulated here.
- The hand mutants change the two constants only. The ``ID`` read path and the
  IDCODE shift register are those of release 1.1 and were not mutated by
  these patches.
- All runs use seed 1.

1 GHz grade
-----------

Release 1.3 runs release 1.2's RTL at ``clk_core`` 1.000 ns. The released
bench is used as it is. The grade's design description (``grade/design.json``)
gives ``clk_core`` 1.000 ns and ``clk_axi`` 2.000 ns, so the sign-off runs
the same twelve bench runs with ``+period_ns=1.0``, and the power workload
runs at the SDC's period. Coverage and mutants are judged with the same bars.

Every netlist bench takes its clock periods as plusargs (``+core_period_ns``,
``+axi_period_ns``, ``+tck_period_ns``, ``+shift_period_ns``) from make
(``CORE_PERIOD_NS`` and the like, with the 900 MHz periods as defaults), and
stops if one it needs is missing or if ``clk_axi`` is not ``clk_core``
divided by two (``make bench-periods-bad``). In launch-on-capture, launch and
capture are exactly one core period apart. ``make grade-netlist`` runs scan
shift, X, BIST through the TAP, the TAP and ``WS_EXTEST`` replays of
``procedures/release-1.3`` and launch-on-capture, zero-delay and on the
layout's delays at SS and FF, on the grade's final netlist at its clocks.

A run at 1.000 ns must fail where a capture path takes between 1.000 and
1.111 ns. Run loc-period-bad-1 stretched one such path in release 1.2's SDF:
the run at 1.000 ns failed on that flop alone, and the run at 1.111 ns passed
(``runs/loc-period-bad-1.rst``).

``make signoff`` runs the same period test on the 1 GHz netlists of
releases 1.3 and 1.4 (``make grade-loc-period``, ``make lp-loc-period``),
each stretching a capture path of its own SDF at FF: bit 17 of
``u_release.r4_be`` in release 1.3, and bit 0 in release 1.4, whose layout
puts a hold buffer before bit 17's data pin, which the stretch does not take.

Timing checks on the layout's delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every netlist run on an SDF (launch-on-capture at SS and FF and the period
runs) has the simulator write each timing-check violation to a report
beside the log, with its instance, check and time. ``scripts/timing_checks.py``
prints each violation and fails on any that
``tests/netlist/timing_checks_explained.tsv`` does not explain in writing, on
a report whose rows differ from the count in the log, and on a log without
that count. The file explains none, so any violation fails its run. The bad
input is a third run of the period test with the same capture path stretched
into the flop's setup window at 1.000 ns (``loc-netlist-period-window``):
its timing checks must fail and name that flop. Run tchk-1 made such a run by
hand on release 1.4's first candidate layout: 22 setup violations on
``u_release.r4_be[0]``, each in the report.

Not checked for the grade: the ``clk_axi`` paths at speed (as in the other
releases).


Gated macro clocks (release 1.4)
--------------------------------

Release 1.4 puts a clock gate on each of the 24 macro clock pins. Gating is
safe when every pin's enable implies its gate's enable in every cycle, since a
macro changes its contents and read data only on an edge with its enable high.
Three checks show that, each seen failing on a gate with a wrong enable. The
released bench runs unchanged on release 1.4's sources in the sign-off.

.. list-table:: Checks of the gated macro clocks (run lp-proofs-1)
   :header-rows: 1

   * - check
     - what it shows
     - result
     - bad input
   * - ``make lp-gate-proof``
     - ``enable |-> gate enable`` for each pin, by k-induction from any state
       of the flattened block, with the macros and kit cells as boxes
       (``tests/formal/``)
     - 24 of 24 proved
     - header macro 0's write gate on the read cover: only that pin fails
   * - ``make lp-rtl-equiv``
     - everything outside the macro wrappers equals release 1.2's patched RTL
       (wrappers as boxes, registers as cut points), and inside each wrapper
       every macro pin but the clocks is the same function
     - 45,701, 352 and 212 points proved
     - the header macros' read enables on the read cover: both fail
   * - ``make lp-shadow``
     - a copy of each macro model on the ungated clock, bound into the 14
       wrappers (``tests/shadow/``), matches the gated macro in contents and
       read data at every cycle of all twelve bench runs and of the memory
       BIST through the TAP at 1 GHz
     - 13 runs pass, 93,058 macro cycles compared in the workload
     - the header write gate on the read cover (contents) and filter bank 3's
       gate on its write enable (read data) each fail on their own macro

The proof needs no reachable-state assumption, because each property is a
same-cycle implication of flops and ports. Its counterexample for the bad input
starts from an unconstrained state and was not replayed from reset. The
equivalence pairs registers and boxes by instance name, compares flop clocks,
and treats asynchronous resets as next-state logic. In the workload the gates
passed 30,910 of 159,552 clock pin edges, 27,472 of them with the pin's enable
high; the rest are opened by the two covering enables of the header macros.

Static timing of the gated paths is screened by ``make lp-gated-paths``
(run lp-gated-1, ``runs/lp-1.rst``): the worst path out of each macro's read
data, into its enable, address, data and mask pins, and into each gate's
enable, at SS setup and FF hold in func and bist, after the tree and routed,
beside release 1.3's layout, with the clock arrival at each macro clock pin.
A negative slack, an unconstrained row or an unparsed line fails it, as a copy
with one slack made negative shows.

Not checked for release 1.4:

- The shadow runs are zero-delay RTL runs with the kit's gate model, so enable
  timing into the gate's latch and skew between gated and ungated pins rest on
  static timing (the sign-off and the screen above).
- ``scan_en`` is low in every shadow run, so the gates' test enable is shown
  only by the netlist scan shift and launch-on-capture runs.
- The shadow compares X with X as equal, so words never written match
  trivially, and the last half cycle of a run is not compared.

Allocate wait (releases 1.5 and 1.6)
------------------------------------

Releases 1.5 and 1.6 change the allocate wait (Stockerau-ROB interface, Snoop
filter). The main bench gains nine tests through ``mend/tb.patch``, written
from the interface note, and ``make mend-bench`` runs all nine on both
releases at their clocks. ``make mend-bench-old`` runs the same bench on the
RTL of releases 1.2 and 1.4, which must fail the first five.

The notices run of the sign-off's bench (``+notice_rate``) takes six of the
tests after its own, each after a core reset: notice_latency, notice_stream,
notice_same_line, notice_clears, notice_hold_scope and notice_way_reuse. notice_deferred stays
out, because the parity fault that it needs in the filter macro's model must
not reach the other tests. notice_line_mix and notice_pending run only in
``make mend-bench``. The design files keep their 12 runs.
``make mend-bench MEND_BENCH_TESTS=notices`` runs the whole notices run on both
releases. In run order-bench-1 it passed on both, in 35 s on release 1.5 and
39 s on release 1.6, with the two runs side by side in the simulator and a
sign-off running beside them.

.. list-table:: Tests of the allocate wait (runs mend-bench-3 and order-bench-1)
   :header-rows: 1

   * - test
     - what it drives and checks
     - releases 1.5 and 1.6
     - releases 1.2 and 1.4
   * - notice_latency
     - an allocate of an unused line against a lone store to another line
       whose last flit is 8 edges before to 12 edges after the notice, in the
       store's bank and in another; the write at most 8 edges after the flit
     - 8 edges at every offset
     - 15 down to 9 edges at +1 to +7
   * - notice_stream
     - 1,500 stores back to back while the device allocates on every credit;
       3 cycles a store, every write at most 8 edges after its store was
       ready, no hit, invalidation or error
     - 3.000 cycles, 8 edges, 629 allocates
     - 12.3 cycles, 325 stores late
   * - notice_same_line
     - an allocate of Y against one store to Y at -8 to +12 edges, the fill as
       short as the device model allows; a store that missed is written before
       the device sees the credit, one that hit is invalidated after it, and
       no copy is stale
     - misses at -8 to +4, hits at +5 to +12
     - the store at +1 is held and then hits
   * - notice_line_mix
     - one store in three to a line that the device is allocating; the other
       stores still at 3 cycles a store and 8 edges, no stale copy
     - 3.000 cycles, 0 late of 400 cold stores
     - 184 of 400 late, 26.8 cycles a store
   * - notice_deferred
     - stores to Y that hit after the allocate's write, and on a way with a
       parity error before it (a fault in the filter macro's model); their
       invalidations sampled after the credit, entries from before the head
       waited for
     - 22 invalidations, the closest 2 edges after the credit
     - parity hits just before the head are waited for
   * - notice_pending
     - a pending entry of Y older than the allocate of Y, with a slow
       acknowledge and stores merging into it; release stops and resumes
       within the specification's bound
     - stopped 67 cycles with an acknowledge time of 63
     - not run
   * - notice_clears
     - sustained hits on other lines with fast acknowledges while the device
       allocates; each allocate's credit within one clear of its turn
     - 161 allocates against 160 hits, worst 36 edges from notice to credit
     - not run
   * - notice_hold_scope
     - the device holds Z and Y, allocated in that order, and evicts Z at -8
       to +16 edges around the last flit of a store to Y, in the bank of Y
       and in another. Y's invalidation may come no later than for a lone
       store. Then Y is allocated against a store to Y at +3 to +7 edges
       while 0 to 15 older entries of other lines wait, so that the entry of
       Y takes every table entry in turn, and a hit must be invalidated at
       least 2 edges after the credit (Stockerau-ROB specification,
       Allocate wait)
     - 7 edges in all 50 evict cases, as for a lone store. 48 hits made
       before the credit over the 16 entries, the closest 2 edges after it
     - passes (closest 5 edges after the credit), so not in
       ``make mend-bench-old``
   * - notice_way_reuse
     - 2 to 16 lines that the device holds, each in a set of its own, hit
       back to back. The device drops each line at its invalidation and 0 to
       2 edges after its acknowledge allocates another line of the set into
       the freed way, in way 0 of bank 2 (45 cases) and spread over banks and
       ways (45 cases). Then 48 bursts of 8 stores beside 0 to 15 older
       entries held for their acknowledges put four allocates into freed
       ways in the queue at once, so that their noted clears fall in every
       table entry at queue positions 0 to 2. ``ERROR`` must read 0 after each
       case, the new lines must hit and the dropped lines miss, and each
       allocate's credit may come at most its noted clears and one more clear
       past the engine's own time (Stockerau-ROB interface, Snoop filter)
     - 476 allocates into freed ways, ``ERROR`` 0 in all 138 cases, worst
       credit 7 edges past the engine's time against a bound of 14, noted
       clears in all 16 entries at positions 0 to 2 and in 12 at position 3.
       Releases 1.5 and 1.6 of commit 769af39 read ``ERROR`` 0x8 from the
       case of 6 stores on (run way-reuse-old-1)
     - ``ERROR`` 0, but the credit bound fails, since every clear goes first;
       not in ``make mend-bench-old``

``make mend-mutants`` applies the hand mutants in
``tests/cases/mend_mutant_*.patch`` to copies of release 1.5's sources and
runs the tests named on each patch's ``Tests:`` line at 900 MHz. ``make
mend-1g-mutants`` applies the same patches to copies of release 1.6's sources
and runs them at 1 GHz. Where a patch has an ``Expect:`` line, the mutant counts
as caught only if one of the BENCH ERROR lines of its tests matches that
regex, and every log must name the release's period. In run order-mutants-1
all 25 patches applied to both releases, and all 25 mutants were caught on
both.

Sixteen of them are mutants of the change: the credit hold-back removed or
cut to one cycle, ``credits_settled`` ignoring it, the hold of invalidations
removed, ended at the pop or missing at the head, held entries counted in the
wait, the stop removed, put back on every allocate or raised for an evict, the
wait for older entries removed, clears always first, the wait for a notice's
noted clears removed (notice_way_reuse, ``ERROR`` 0x8), the note taken over
every set (notice_clears) and the noted clears not taken first
(notice_way_reuse's credit bound, on an ``Expect:`` line). Five more reproduce
the survivors of the sign-off's mutation run (below). The last four were
written for checks that had never been seen failing, and each names its check
on an ``Expect:`` line:

.. list-table:: Mutants for the unseen checks (run mend-mutants-3, both releases)
   :header-rows: 1

   * - patch
     - fault
     - test
     - error matched
   * - ``release_stop_while_blocked``
     - release stops while the allocate at the head may not start, so also in
       its first two cycles there
     - notice_same_line
     - offset +1: the store missed and left 10 edges after its last flit,
       more than 8
   * - ``credit_after_quiet_lookups``
     - each notice credit held back until no lookup has run for five cycles
     - notice_pending
     - the allocate's credit came 248 edges after the evict's, more than
       A + 20 = 83 with A = 63
   * - ``clear_select_short``
     - the clear select skips entry 15
     - notice_clears
     - 148 of 160 stores committed
   * - ``input_unlisted_stuck_cell``
     - bad bench input: a cell of the filter macro's model stuck at 1 that the
       bench was not told of (index 82, bit 40)
     - notice_line_mix
     - 2 invalidations of cold lines, expected none

The last one is a bad input of the bench, not a design fault, because we found
no design mutant that reaches the cold-line check of notice_line_mix. The
reference model reports every cold-line invalidation first, as an invalidation
of a line that the device never allocated, and the bench stops at 20 errors.
In this test every allocate writes way 0 of an empty set and nothing else
writes the filter, so a fault in what is written spoils a whole class of ways.
An allocate parity that leaves out the valid bit, for example, stopped the run
at 20 errors of the reference model by edge 1412, before the test's own checks
ran. The stuck cell is placed where four cold stores of the test go with its
one seed. The commit count of notice_clears is a stimulus check in the same
way. A design fault reaches it only where few stores go without their commit,
since the drain and the reference model report each of them first. With the
short clear select it follows three errors of the drain.

The sign-off's mutation run on release 1.5 left four survivors in the
allocate wait, at a time when its notices run took only notice_latency and
notice_stream after its own. Its mutant list names the cell that each one
changes, and each hand patch changes the same term, with an ``Expect:`` line
for the check that catches it.

.. list-table:: Survivors of the sign-off's mutation run (run mend-mutants-3, both releases)
   :header-rows: 1

   * - mutant
     - patch
     - fault
     - error matched
   * - 2
     - ``signoff_credit_due_held``
     - ``credit_due`` never clears after the first allocate's pop, so an
       entry of the last allocate's line holds its invalidation while any
       later notice credit is held back, an evict's as well
     - notice_hold_scope, offset +2 with Z in another bank: invalidation 10
       edges after the last flit, later than the 7 edges of a lone store
   * - 19
     - ``signoff_entry_3_hold_dropped``
     - in entry 3 alone, ``deferred_credit`` clears in the cycle after it is
       set
     - notice_hold_scope, entry 3 at offset +5: invalidation 1 edge after the
       allocate's credit
   * - 27
     - ``signoff_entry_8_hold_misplaced``
     - in entry 8 alone, the hold flags are written when entry 9 is allocated
       and not when entry 8 is
     - notice_hold_scope, entry 8 at offset +5: invalidation at the edge of
       the allocate's credit, and a stale device copy
   * - 98
     - ``signoff_turn_never_given``
     - a started clear never hands the turn to a ready notice
     - notice_clears: 1 of 9 allocate credits came 754 edges past the
       engine's own time
   * - 4 (new RTL)
     - ``signoff_note_bit_4``
     - bit 4 of a held note inverted, at queue positions 0 to 2, so a notice
       loses a noted clear in entry 4 or gains one
     - notice_way_reuse, 6 stores in bank 2: ``ERROR`` reads 0x8

Mutant 2 breaks the interface note, which holds an entry of Y only for Y's own
allocate. It passed all seven earlier tests, and notice_hold_scope was written
for it. Mutants 19 and 27 change one entry of the table each. The same changes
made in every entry give the errors of ``credit_release_at_pop`` and
``deferral_removed`` and are caught by notice_deferred and notice_same_line.
The one-entry forms passed all seven earlier tests, because notice_same_line
and notice_deferred start every case with an empty table, so the entry that
they check is always entry 0. The second part of notice_hold_scope moves the
entry of Y across the whole table for this reason. Mutant 19 sends the
invalidation one edge early, still after the credit, so it breaks only the
margin of 2 edges of the specification and not the interface rule. Mutant 98
behaves like ``clears_first``. The notices run on each release's copies of the
four patches ends in BENCH FAIL on all four (run mend-mutants-3), mutant 98
through notice_clears and the other three through notice_hold_scope.

The sign-off's own mutation run, repeated with the fuller notices run (run
release-1.5c), caught 29 of 30 mutants on each release and 20 of 20 control
mutants (before: 26 and 19). It drew the same mutants as before, and its list
shows mutants 2, 19, 27 and 98 caught by the notices run.

On the RTL with the clear wait the draw changed. Runs order-full-1 and
order-1g-full-1 caught 28 of 30 and 20 of 20 on each release. Besides the
inverted clock at pending-table entry 4's field gate, which has survived in
every release since 1.0, mutant 4 survived: bit 4 of a held note inverted in
one of the first three queue positions, which the mutant list does not name.
Probes of it at each position, on both releases, were caught at position 0 by
notice_way_reuse, at position 1 only by notice_clears (one credit one edge
past its bound) and at position 2 by no test. The bursts of notice_way_reuse
now catch all three, position 2 in one case only, and the hand mutant
inverts the bit at all three.

``make mend-mutants-bad`` gives the runner an equivalent mutant, which it must
report as a survivor. ``make mend-mutants-expect-bad`` gives it the removed
release stop with an ``Expect:`` line naming the credit bound of
notice_pending, which that mutant does not break, so the runner must report
the missing error and fail. ``make mend-1g-gate-proof`` proves release 1.6's
24 gate enables, since the header read gate's covering term takes
``alloc_hold``.

Not checked for releases 1.5 and 1.6:

- Each test runs one seed, and notice_same_line only the shortest fill.
- The cold-line check of notice_line_mix was seen failing only on a bad bench
  input, placed for the test's one seed, and on no design mutant.
- Fifteen of the 16 mutants of the change have no ``Expect:`` line, so any
  error of their tests catches them.
- On the normal path, mutant 19 is caught only against the specification's
  margin of 2 edges. From the RTL, its invalidation would come ahead of the
  credit for an entry made while the allocate stands at the head. That needs
  a parity fault, and notice_deferred tries it only in entry 0, so this was
  not seen in a run.
- The entry sweep of notice_hold_scope tries offsets +3 to +7 with the shortest
  fill only.
- Of the checks of notice_hold_scope, only the two in the mutant table above
  were seen failing. That a store to Y commits, that a hit is invalidated at
  all and that a miss is written ahead of the credit were not.
- The bench cannot see lookups, so notice_clears allows two cycles for them
  from the bank pattern that it drives.
- The credit bound of notice_way_reuse catches the mutant whose noted clears
  are not taken first only in the bank 2 cases of 10 to 16 stores, at closest
  one edge past the bound. The bench counts the dropped line's clear as noted
  unless it saw that entry's commit, which bounds the count from above and
  never confirms it.
- notice_way_reuse does not reach an allocate between the invalidation and its
  acknowledge, the dropped line allocated again, an evict into the freed way,
  acknowledge delays other than one edge, egress back-pressure, or a notice
  sampled in the cycle in which a clear of its set is requested. In its spread
  cases 158 of 450 drops found no notice credit free, so those ways were not
  taken again. A design that waits for every queued clear keeps ``ERROR`` at 0
  there, and only the credit bound and notice_clears time the turns.
- The probe of mutant 4 at queue position 2 is caught by one burst case
  only. A note that gains a clear it should not wait for costs at most one
  clear, which the credit bound allows, so only a lost noted clear is seen.
  Notes at queue position 3 reach 12 of the 16 entries and are not checked.
