Stockerau-ROB specification
===========================

Stockerau-ROB (block ``srob``) is the receive store-reorder buffer and
invalidation filter of one scale-up port. It takes stores from the link layer in
any order, puts them back in sequence order, and checks each against a snoop
filter of the lines that the local device caches. A store to a line that the
device does not hold leaves at once as a 512-bit line write to the memory
fabric. A store to a line that the device holds waits in the pending table until
the device acknowledges an invalidation, and later stores to that line are
merged into it. The accelerator carries eight of these blocks.

The block is one flat hardened macro in ASAP7 at 900 MHz, with about 50,000
cells and 14 SRAM macros. What is seen at the ports and registers is given in
the Stockerau-ROB interface note, which this specification does not repeat.
Figures marked as estimates rest on the cell-count estimate or on macro views
that have a typical corner only. None of them comes from a run yet.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``srob``
     - top level, ports, macro wrappers
   * - ``srob_ingress``
     - boundary registers, skid buffer, flit framing, header decode, window and
       duplicate checks, slot writes
   * - ``srob_slot_table``
     - state of the 128 slots, head pointer, head-ready select
   * - ``srob_release``
     - release pipeline R0 to R7, egress credit and table entry reservation
   * - ``srob_pending_table``
     - ``PENDING_ENTRIES`` entries (16, with 10 to 16 accepted), compare,
       merge or allocate, acknowledge, commit scheduling
   * - ``srob_filter``
     - four banks, lookup, notice and clear read-modify-write, clear after
       reset, parity
   * - ``srob_device_port``
     - invalidation requests, acknowledges, allocate and evict notices
   * - ``srob_egress``
     - boundary registers, credit counter, ``egr_active``
   * - ``srob_csr``
     - AXI4-Lite slave, configuration, status and counters
   * - ``srob_tap``
     - IEEE 1149.1 TAP controller and its data registers
   * - ``srob_wrapper_control``
     - IEEE 1500 WIR and WBY, serial access to the WBR, boundary cell clock
   * - ``srob_mbist``
     - March controller for all 14 macros
   * - ``srob_ram_1r1w_128x64``, ``srob_ram_sp_256x64``
     - macro wrappers with the BIST multiplexers
   * - ``srob_clock_gate``, ``srob_sync``, ``srob_reset_sync``,
       ``srob_boundary_cell``
     - cell wrappers

Stores and slots
----------------

A store is a header flit and two payload flits. The slot of a store is
``seq[6:0]`` of its 9-bit sequence number. The line address and byte enables go
to the two header macros at the slot address. Payload flit 0 writes payload
macros 0 to 3 and flit 1 writes macros 4 to 7, 64 bits each. Each slot has a
state and a lap bit ``seq[7]``, both in flops.

.. list-table:: Slot states
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - free
     - reset, or the slot's payload has been read for a pass or a merge, or its
       entry's commit has been read
     - its header is taken
   * - filling
     - its header is taken
     - its last payload flit is written
   * - ready
     - its last payload flit is written
     - R0 releases it as the head
   * - in flight
     - released at R0
     - the decision at R4
   * - held
     - it allocated a table entry at R4
     - its entry commits

The head is the oldest sequence number not yet released. The ingress decode
stage compares each header with the head by the window rule of the interface
note (section Window rule). The 9-bit number is needed because the link layer
may present store ``head + 128`` while every slot is full and release has
stopped. An 8-bit distance reads that store as a replay and drops it, and the
head then waits for it forever. With 9 bits the block stalls headers at a
distance of 128 to 255 and drops replays only at 256 to 511.

A stalled header stays in the skid buffer and ``ing_ready`` falls. The skid
buffer holds two flits, which covers the registered ready. The same buffer
covers the cycle in which a merge write takes the payload write ports (see
below).

Release pipeline
----------------

The head slot is released when it is ready. One store can be released every
cycle, so a backlog drains three times faster than it fills.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - R0
     - head ready, reserve an egress credit and a table entry, read both
       header macros
   * - R1
     - register the header
   * - R2
     - read the filter bank that line address bits ``[1:0]`` select
   * - R3
     - compare both ways, check parity, register hit and way
   * - R4
     - compare with the pending table and decide merge, allocate or pass, in
       exactly one cycle
   * - R5
     - read the payload macros (the store's own slot, or a committing entry's
       slot)
   * - R6
     - pass or commit: load the egress registers. Merge: register the payload
       and mask
   * - R7
     - pass or commit: ``egr_valid`` is high. Merge: masked write into the
       entry's slot

The head-ready select counts a last flit that is written in the current cycle,
so R0 can release a store in the cycle after its last flit was taken at the
pin. The payload read at R5 comes five cycles after that write. The egress
registers load at the end of R6, seven edges after the last flit, and the fabric
samples ``egr_valid`` at the eighth edge. This meets the limit of eight cycles
with no margin, so a stage added anywhere from the ingress register to the
egress register breaks it.

The decision at R4 has three outcomes:

- pass (no table match, filter miss): the payload goes to the egress and the
  slot becomes free after its read.
- allocate (no table match, filter hit): an entry takes the line address, slot,
  byte enables and way, the slot is held, an invalidation is queued with the
  entry number as tag, and a clear of that way with the tag that hit is queued
  on the bank.
- merge (table match): the payload is written into the entry's slot with the
  store's byte enables as the write mask, the entry's byte enables become the
  OR of both, and the store's own slot becomes free after its read. The later
  store's bytes win.

Reservation rules
~~~~~~~~~~~~~~~~~

R0 releases a store only when at least one egress credit and one table entry
are left after the reservations of the stores in R0 to R4 and of the waiting
entries. A passing store spends its credit and returns its entry at R4. An
allocating store keeps both until its commit leaves the egress. A merging
store returns both at R4. R4 therefore never waits, and a commit never spends a
credit that a released store counted on.

A merge write takes the payload write ports in R7. The ingress write stage
holds in that cycle and keeps its flit in the skid buffer. ``ing_ready`` falls
from the merge decision at R4, early enough that the buffer cannot overflow.

Commit rules
~~~~~~~~~~~~

- An acknowledge marks the entry ready to commit. The entry keeps matching, and
  taking merges, until its commit read is granted.
- R0 releases nothing while a commit waits. The grant falls in a cycle with no
  store at R4 and no merge of that entry in R4 to R7, so the commit reads after
  every merge write, and every later store to the line that does not merge reads
  at R5 after the commit.
- Two entries of one line (possible after a stale hit) commit in allocation
  order.
- An entry commits only after its filter clear has been written.
- A commit uses the credit that its store reserved at R0.

Snoop filter and device port
----------------------------

The filter holds 1,024 sets of two ways in four single-port banks, with the
field layout of the interface note (section Snoop filter). Lookups of released
stores have priority on a bank. Notices and clears use the cycles that lookups
leave, each as a read, a modify and a write, one at a time in one engine for the
four banks. With the bank free the engine serves clears 4 cycles apart (start,
read, modify, write), evicts 5 apart and allocates 7 apart. A notice leaves the
queue in the cycle after its write, and an allocate then waits two cycles for
its registered conflict check. Clears and notices that are ready to start take
turns, and notices are served in arrival order (section Allocate wait). A clear
writes only if the way still holds its tag, valid, so serving it before or after
a notice of another line changes no filter state for that line. After a core reset the filter writes every set invalid, 256 cycles with
the four banks in parallel.

A notice or clear waits for lookups at most while a backlog drains. A backlog
holds at most 128 stores and shrinks by two stores every three cycles at the
full arrival rate, so the wait is at most about 200 cycles.

Allocate wait
~~~~~~~~~~~~~

An allocate notice for line X starts its filter read once no pending entry of
X made before the notice reached the head of the queue is left, and R0 releases
nothing new while such an entry is left. An entry belongs to the notice's wait
if it was allocated at R4 before the notice's first cycle at the head, and is
held back (below) if it was allocated from that cycle on, so every entry of X
is in exactly one of the two sets. The check arrives through two registers, so
the notice can start in its third cycle at the head. The read starts only after
the wait, so that it sees every clear that passed it. With no entry of X
pending, release goes on for every line while a notice waits and while it is
served, so the latency and rate targets hold while the device allocates.

Stores of X are not held. A store of X that looks up the filter before the
notice's write misses X and passes. Its lookup in R2 is at latest in the cycle
before the write, since lookups have priority on the bank, and its egress write
is sampled six edges after its lookup, so five edges after the write's cycle.
Every notice credit is held back two cycles, which puts an allocate's credit at
the device pin six edges after its write, one edge after the last such egress
write. The fabric orders that write ahead of the device's read of X
(Stockerau-ROB interface, Egress), and the device reads only after the credit.

A store of X hits from the notice's write on, and earlier only on a way with a
parity error or a stale copy of X. Every entry allocated for X from the
notice's first cycle at the head until its credit has been counted out to the
output register holds its invalidation until then. The invalidation then
reaches the device at least two edges after the credit, while the fill is
outstanding or before the read is sent, so the device drops the line
(Stockerau-ROB interface, Device port), and the entry commits after its
acknowledge as usual. The entry's clear may be written before or after the
notice's write, and either way X ends up outside the device, with at worst a
spare invalidation later. The notice does not wait for these entries, which
wait for its credit, and the credit never waits for an entry.

When a notice is sampled into the queue, it notes the pending entries of its
set (line bits ``[9:0]``) whose clears have been requested and not yet started,
and it starts only after those clears, which the clear select takes first while
it waits. An entry's clear is requested at its allocation, before its
invalidation is sent, so an allocate that the device sends into a way freed by
that invalidation finds the way already cleared. Apart from these clears, a
notice that is ready takes turns with the clears: after a clear has started, a
ready notice goes before the next one. An allocate that waits for an entry of
its line is not ready, so that entry's clear still goes first. A ready notice
therefore waits for at most the clears that it noted, at most
``PENDING_ENTRIES``, and one more clear, and a stream of clears from later hits
cannot hold it back further. The notes cost four ``PENDING_ENTRIES``-bit
registers beside the notice queue and a compare of ten line bits in each
pending-table entry.

The stop is bounded because nothing that ends it depends on the notice channel,
and no entry is made while it lasts. Each entry of X that the notice waits for
needs its acknowledge, which the device sends whatever its notices are doing,
and its clear. An entry can commit from the cycle after both its acknowledge
has reached the pin and its clear has been written. A clear takes 4 cycles,
after the ``Q`` clears served ahead of it, and commits are granted one a cycle.
The last commit passes R5 to R7, its entry frees, and the conflict clears
through its register, so R0 releases again 5 cycles after the last grant. For a
device whose longest time from allocation at R4 to acknowledge at the pin is
``A`` cycles, credit waits included, the stop lasts:

``pause <= A + 4 * (Q + 1) + E + 5`` cycles

where ``Q`` is the number of clears served ahead of the last clear of X
(``Q + 1`` is at most ``PENDING_ENTRIES``) and ``E`` the number of entries
granted up to the last entry of X, those of X included. The acknowledge and the
clears run side by side, so adding them overstates the pause. With one entry and
nothing queued the pause is at most ``A + 10`` cycles, and at most ``A + 85``
with 16 entries. With no entry of X a notice leaves the queue 7 cycles after it
reaches the head if the bank is free, and R0 does not stop. The link layer sees
no back-pressure from a pause while the slots last. An empty buffer fills in 384
cycles at the full rate.

Credits at the device port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every device pin has a boundary register, so each channel's sender works from
credits.

- Invalidations. The loop of one credit is at least four cycles (our output
  register, the device's return, our input register, the counter). With half the
  stores hitting at the full rate an allocation comes every six cycles, so one
  credit keeps up. A device that returns credits more slowly must grant more.
- Notices. The block grants four credits when the filter clear ends and returns
  each when its notice has been written, in arrival order. With the bank free, a
  lone evict's credit is at the pin 10 cycles after the notice was sampled
  (queue, start, read, modify, write, pop, two cycles held back, credit count,
  output register), and a lone allocate's after 12, because of its conflict
  check. The engine serves at
  most one evict in 5 cycles or one allocate in 7, so four credits cover the
  loop and the engine sets the notice rate.
- Acknowledges use ``dev_ack_ready``, which is low only in a core reset and
  during the filter clear.

An acknowledge carries only the entry number, so after a core reset an old
acknowledge could release a new store that reuses its tag. The device rule of
the interface note (section Device port) closes this. When ``dev_ack_ready``
falls the device discards every unsent acknowledge and zeroes its credit
counts, and it grants invalidation credits again only after
``dev_ack_ready`` rises.

A parity error on lookup is taken as a hit, so it only sends a spare
invalidation.

Protocol model check
~~~~~~~~~~~~~~~~~~~~

Two Murphi models (``make model``) check the protocol at the smallest size at
which requests collide. The message model has two slots, a sequence range of
eight, two lines in one set, two ways, two table entries, one byte per line,
two fabric credits and two notice credits. The pipeline model steps R0 to R7
cycle by cycle with the slot head, two table entries, one filter bank with its
queued clears and notices, three notice credits, the reservations at R0, the
credit hold-back and the hold of invalidations, and a lookup may read a way
with a parity error. Both check:

- ownership: the device never holds a line that the fabric has newer data
  for (and, in the message model, never a line that the filter misses);
- data: an idle line holds the youngest bytes;
- order: no write to a line leaves ahead of an older pending store;
- that every unexpected message is an error, and that R4 never finds its
  reserved credit or entry taken;
- that an allocate never finds its way valid and an evict never names a line
  that the way does not hold (``ERROR`` bits 3 and 2);
- that every store and every allocate notice completes.

The pipeline model also holds two bounds of the allocate wait as invariants:
nothing is released while the allocate at the head waits for an older entry of
its line, and a ready notice at the head leaves within three bank cycles with
the bank free (at most one clear's write, then its own read). It also bounds
the wait for the clears that a notice noted, at ``2 x ENTRY_COUNT - 1`` bank
cycles, and the message model bounds their number by the number of entries.

.. list-table:: Model runs (``make model``, four threads, run model-2)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 6,541,844
     - 31,948,622
     - 122 s
     - no error
   * - pipeline model
     - 2,090,938
     - 8,862,382
     - 140 s
     - no error

The times were taken with other jobs on the same machine.
``make model-faults`` switches each fix back to the faulty design and passes
only when the checker reports an error. All 24 give their counterexample (run
model-2), among them those of R1, R2, R3, R4, R5, R10, R12, R13, R20 and R21
of the design review. The models forced these decisions of the allocate wait,
which are in section Allocate wait and in the interface note, and each has a
fault of its own:

- An entry of the notice's line is either waited for, if it was made before
  the notice reached the head, or holds its invalidation for the notice's
  credit, and R4 decides which once. Waiting also for the entries made at the
  head deadlocks, since they wait for the credit.
- The hold lasts until the credit has been counted out. Ended at the pop, the
  invalidation can reach the device ahead of the credit, and the fill then
  installs a line without the store.
- The credit is held back after the pop. Without the hold-back the device
  reads the line before the egress write of a store that missed it, and
  installs stale data. One cycle is enough in the model (1,343,876 states, no
  error), and the design holds back two for one edge of margin at the pins.
- The device sends no read for a line whose invalidation came after the
  credit and before the read. Otherwise the fill installs stale data.
- A notice waits for the clears of its set that were requested before it was
  sampled. Otherwise a device that drops a line on an invalidation and
  allocates another line into that way can have its allocate written before
  the clear, and the allocate finds the way valid. The pipeline model shows
  this only at three lines, where a clear of another entry can give the
  notice its turn (``LINE_COUNT`` 3, 4,052,311 states).
- A clear may start while an allocate waits at the head. Otherwise the
  allocate waits for an entry whose clear waits for the allocate.
- A ready notice takes turns with the clears. With clears always first, a
  ready notice waits behind a stream of them, past the bound.
- Release stops while the allocate waits for an older entry of its line.
  Without the stop, stores that keep merging into that entry can put off its
  commit grant without end. Reachability cannot show such a wait, so the stop
  is checked as an invariant, which the model fails without it.

Two decisions of the first releases stay. A clear passes every notice queued
behind a waiting allocate, and with no clear passing a notice the message
model deadlocks. A clear that passes the allocate alone deadlocked in the
first model with three notice credits, but passes in this one with two (run
model-1), so that case rests on the earlier run. The device acknowledges at
once an invalidation that arrives between its allocate notice and that
notice's credit, since holding it until the fill deadlocks.

One exception stands in the pipeline model. A lookup with a parity error can
hit a way that does not hold its line, and a line that the device later drops
on that entry's invalidation can then stay valid with no clear to remove it. An
allocate into that way sets bit 3 after the lookup's bit 4, so the model
accepts a valid way that such a drop left. With no parity error
(``PARITY_HITS`` false, 470,040 states) it accepts none.

The models leave out the core reset, the AXI side, test modes, conflicts
between banks, more than one byte per line, and parity errors in the message
model. They use two and three notice credits against four in the
design. In the message model, counting held entries in the wait changes no
state (6,541,844 states either way, run model-2), so the rule that R4 decides
once is checked in the pipeline model only. Lines of other sets are not
modelled, so the set compare of a notice's note is not checked, and neither
model can tell the priority of noted clears, because at two entries a clear
that was not noted cannot start twice while a noted one waits. At three lines
the mend was checked for safety alone (20,883,174 states), not for liveness. Liveness is checked as reachability of a good state from
every state, so a livelock under a link that never pauses, or the starvation of
one store, is not excluded. The stop and the notice's time at the head are
therefore also checked as invariants.

Egress
------

The egress boundary registers hold ``egr_valid``, ``egr_addr``, ``egr_be`` and
``egr_data``, loaded at the end of R6 from the payload read or a commit. The
credit counter is zero after a core reset. A credit is reserved at R0 and can
be reserved again no earlier than ten cycles later. R7 comes seven cycles after
R0, the fabric returns the credit in the next cycle at the earliest, and the
input register and the counter take one cycle each. At one store every three
cycles that needs ``ceil(10 / 3) = 4`` credits, which is the minimum fabric
depth.

Because an allocating store keeps its credit until its commit leaves, every
waiting entry holds one credit. A fabric depth of ``PENDING_ENTRIES + 4`` leaves
four credits to passing stores however many entries wait. With every entry
waiting, release stops until one commits, because R0 also reserves a table
entry. A depth of 4 meets the rate only with no filter hits.

``egr_active`` is registered and low from the assertion of the core reset until
the filter clear ends. The fabric discards its credit state while it is low and
returns its full depth after it rises. Without this output no egress signal
shows a core reset, and credits granted during the clear would be lost.

Configuration
-------------

The AXI4-Lite slave and the ``CONTROL`` register are on ``clk_axi``. Counters,
high-water marks and the error status are in the core domain and reset with it.
Transfers between the two domains have a register on both sides. Nothing that
the slave configures changes how a store flows, so a reset of the AXI domain
alone never disturbs traffic. The register map is in the interface note
(section Configuration).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source and use
   * - ``clk_core``
     - 1.111 ns
     - store paths, filter, table, BIST and boundary cells, 10 ns in shift
   * - ``clk_axi``
     - 2.222 ns
     - AXI slave and ``CONTROL``, 10 ns in shift. Divided from ``clk_core``
       outside the block, with rising edges aligned at the pins
   * - ``tck``
     - 20 ns
     - TAP, WIR and the TAP data registers, asynchronous to both

``clk_core`` and ``clk_axi`` are timed as synchronous. A path between them gets
one core period. ``tck`` crossings use ``srob_sync`` and are bounded by a
maximum delay, not cut. We plan no multicycle or false path inside a clock.

Resets are ``rst_core_n``, ``rst_axi_n`` and ``trst_n``. Each asserts
asynchronously and is released through a two-stage synchronizer in its own
domain. Flops other than the synchronizers and the TAP use a synchronous reset,
because ASAP7 has no scan flop with an asynchronous reset. The flops on ``tck``
(TAP and WIR) use ``trst_n`` asynchronously and are not scanned.

``ing_ready``, ``dev_ack_ready``, ``dev_ntc_credit`` and ``egr_active`` must fall
as soon as the core reset asserts. A gate after the boundary register forces
each of them low from ``rst_core_n``. This is the only logic between a
boundary register and its pin, and it gives a pin-to-pin path from
``rst_core_n`` that the constraints bound. What a reset of one domain alone
does, and what the neighbours must do across it, is in the interface note
(section Resets of one domain alone).

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_axi``
     - ``tck``
     - ``scan_en``
     - ``scan_mode``
     - what runs
   * - ``func``
     - 1.111 ns
     - 2.222 ns
     - 20 ns
     - 0
     - 0
     - traffic, AXI access, TAP idle in ``WS_BYPASS``
   * - ``shift``
     - 10 ns
     - 10 ns
     - 20 ns
     - 1
     - 1
     - all 16 chains shift, boundary cells included
   * - ``capture``
     - 1.111 ns
     - 2.222 ns
     - 20 ns
     - 0
     - 1
     - launch and capture pulses at speed, WIR in ``WP_INTEST`` or
       ``WP_EXTEST``
   * - ``bist``
     - 1.111 ns
     - 2.222 ns
     - 20 ns
     - 0
     - 0
     - March test of all 14 macros, started and read through the TAP
   * - ``tap``
     - 1.111 ns
     - 2.222 ns
     - 20 ns
     - 0
     - 0
     - TAP and wrapper serial access, boundary cell clock gated

Every mode defines all three clocks. The reset pins are held inactive in
``shift`` and ``capture``, where ``scan_mode`` bypasses the reset
synchronizers.

Test
----

The test structure follows Test Integration of Core-Based System-on-Chip
Supporting Delay Test (chapter 2 for the wrapper, section 3.5 for at-speed test)
and Design of parallel test controller applied to multiple clock domains
(sections 1 and 2 for the TAP and the wrapper).

TAP
~~~

The TAP is IEEE 1149.1 with a 4-bit instruction register and the instructions
of the interface note (section Test access): ``IDCODE`` after reset, ``BYPASS``,
WIR and WDR access to the wrapper, and the BIST control and status registers.
The flops on ``tck`` stay out of the chains.

Wrapper and boundary cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ingress, egress and device port has a boundary register with no logic
between pin and flop. That register is also the WBR cell, so the wrapper adds
no multiplexer to port paths that already spend 40 to 55% of the period. There
are 973 cells (258 ingress, 619 egress, 96 device). The WIR holds
``WS_BYPASS``, ``WS_EXTEST``, ``WP_EXTEST`` and ``WP_INTEST``.

A combined cell loads its pin or the core in capture, because ``scan_en`` is low
there. To launch a pattern in the parallel modes the cells take their own scan
enables:

- input cells: ``scan_en | (scan_mode & WP_INTEST)``
- output cells: ``scan_en | (scan_mode & WP_EXTEST)``

In serial access the WBR shifts on ``clk_core``, which runs about 18 times
faster than ``tck``. An ungated cell would reload its pin or the core on every
core edge between two shifts, and a ``WS_EXTEST`` pattern would last one core
cycle. The boundary cells therefore hang below one clock gate
(``srob_clock_gate``). It is open in every mode except serial access, where it
passes exactly one ``clk_core`` pulse for each ``tck`` cycle in Shift-DR or
Capture-DR. The pulse comes from a toggle on ``tck`` passed through
``srob_sync`` and an edge detector, up to four ``clk_core`` cycles after the
rising ``tck`` edge, and ``tdo`` samples the last cell half a ``tck`` period
after that edge, so ``clk_core`` must run at nine times ``tck`` or more. The
core domain is held in reset during a ``WS_EXTEST`` access. The gate
takes ``scan_en`` on its test enable and is also forced open by ``scan_mode``.
It is the root of the port-register branch of the tree, which keeps its cells
inside the port skew bound.

The cells have no update stage, so outputs follow the shifted bits during a
``WS_EXTEST`` shift, and a neighbour must ignore them until the shift ends.

Scan
~~~~

There are 16 chains with ports ``scan_in[15:0]`` and ``scan_out[15:0]``, lengths
within one flop of each other, stitched in placement order after global
placement. About 7,440 flops are scanned (the estimate less the flops on
``tck``), so a chain holds about 465. The boundary cells take the first chains
(the wrapper chains), ahead of any core flop in them, and core flops fill the
rest.

A lockup latch sits wherever a chain passes between ``clk_core`` and
``clk_axi``. Inside a chain the core flops are grouped by clock, so each chain
has at most one crossing. A wrapper chain keeps the clock of its boundary cells
first, and the other chains take their clocks in order of name, so their
``clk_axi`` flops head the chain, ahead of the lockup latch and the
``clk_core`` flops. Clock
gates take ``scan_en`` on their test enable, and ``scan_mode`` bypasses the
reset synchronizers. Shift runs at 100 MHz. Placement order makes neighbouring
flops close, so hold at FF in shift needs buffers (about 2,000 cells, inside
the cell estimate).

Delay test is launch-on-capture. After shift, ``scan_en`` falls at shift speed
and two functional clock pulses at speed launch and capture.

Memory BIST
~~~~~~~~~~~

``srob_mbist`` runs March C- on all 14 macros in parallel at 900 MHz through the
multiplexers in the macro wrappers. The ten 1R1W macros also run a pass with
alternating write-mask bits. Every address takes two cycles, a read and then a
write, so March C- over the 256 words of the filter banks runs 3,072 cycles
(3.4 us), and 4,864 with the mask pass over 128 words (5.4 us). Synchronizers
and drain add about 8 cycles. The run is
started and read through the TAP, and a core reset must follow it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
     - ports
   * - payload
     - 8
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W, bit write mask
   * - header
     - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W, bit write mask
   * - filter banks
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - single port

Both macros have all signal pins on the left edge on M4 and obstruct M1 to M4.
Both have a typical view only (read 218 ps after the clock, setup and hold
50 ps), which is timed with a 10% derate, so a read takes 240 ps at every
corner. The kit's models of these macros do not match their LEF pins, so the
project has its own models of both.

There are 1,736 macro inputs other than clocks (144 on each 1R1W macro, 74 on
each bank). Each passes a BIST multiplexer, and most need one or two hold
buffers at FF against the derated 50 ps hold (about 2,600 cells, an estimate
inside the cell count).

Size and floorplan
------------------

Area
~~~~

Utilization is cells, taps and macros over the core less the keep-out. The
first estimate is about 7,500 flops and 42,000 other cells, 4,600 of them hold
buffers.

.. list-table:: Area (estimate)
   :header-rows: 1

   * - item
     - um2
   * - cells
     - 6,300
   * - taps and end caps (about 7 a row in 477 rows, 0.029 um2 each)
     - 100
   * - macros (10 x 8.36 x 33.6 + 4 x 16.72 x 42.0 = 2,809 + 2,809)
     - 5,618
   * - total
     - 12,018

At 54% the core less the keep-out is 12,018 / 0.54 = 22,256 um2, and with the
30 x 30 um keep-out 23,156 um2. With width 1.4 times height,
H = sqrt(23,156 / 1.4) = 128.6 um, which rounds up to 477 rows of 0.27 um
(128.79 um). W = 1.4 x 128.79 = 180.31 um (3,339 sites). The core is therefore
about 180.3 x 128.8 um, at 53.8% utilization. The outline is fixed at RTL
freeze from the area after scan insertion, with an allowance for hold buffers,
and this derivation is then redone with that area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The design came out at about half the estimate (runs synth-1 and
signoff-full-1 in ``runs/``), so the derivation was redone with the measured
area of the first routed layout, scan, tree and hold buffers included.

.. list-table:: Area (measured, run signoff-full-1)
   :header-rows: 1

   * - item
     - um2
   * - cells, with 1,843 hold buffers and 381 port buffers
     - 4,284
   * - taps
     - about 115
   * - macros
     - 5,618
   * - total
     - 10,017

At 54% the core less the keep-out is 10,017 / 0.54 = 18,550 um2, and with the
keep-out 19,450 um2. H = sqrt(19,450 / 1.4) = 117.9 um, which rounds to 436
rows (117.72 um), and W = 165.456 um (3,064 sites). The core is fixed at
165.456 x 117.720 um and the die at 167.832 x 119.880 um (20,120 um2), width
1.4 times height. The macro band needs 30.72 + 14 + 47.44 + 61.44 + 14 =
167.6 um with a channel between the filter and payload blocks, so those two
blocks abut and the header pair stands flush with the west edge, which leaves
153.6 um of the 165.5 um. The figures of the layout on this outline are in
``runs/``.

Macro placement
~~~~~~~~~~~~~~~

Macros stay unrotated. A facing pair puts one macro mirrored about the y axis
beside an unmirrored one, so that both pin edges face a common 14 um channel.
Every macro lies flush with the core edge or at least 14 um from it, so that
each row beside it is long enough for taps. Rows stop 1.08 um from every macro
edge. The positions below are those of the frozen outline (core x from 1.188
to 166.644 um, y from 1.08 to 118.8 um).

- Payload: two rows of two facing pairs, 61.65 x 67.3 um, in the south-east
  below the keep-out, flush with the south edge, with its east side 14.1 um
  from the core edge. That strip holds the egress registers. The two pair
  channels (14 um) hold the BIST multiplexers, hold buffers, the merge register
  and the read fan-out toward the egress.
- Filter: a 2 x 2 block, one facing pair wide and two macros high,
  47.55 x 84.1 um, flush with the south edge and abutting the payload block on
  its west side, beside the device port logic.
- Header: one facing pair, 30.83 x 33.6 um, flush with the west edge at
  y 43.0 to 76.6. The ingress registers sit along the west edge below it, and
  R0 and R1 sit east of it.
- Logic: pending table, release and slot table in the centre above the filter.
  CSR, TAP and BIST control under the north edge.
- Keep-out: 30 x 30 um at the north-east corner of the core, no cells. M1 to M4
  stay free of the block's wires from the keep-out to the north and east die
  edges, so that the top can reach the sensor there. Signals may cross it on
  M5 and above.

.. list-table:: Bands from west to east on the frozen outline (x in um)
   :header-rows: 1

   * - band
     - from
     - width
     - contents
   * - header pair
     - 1.20
     - 30.83
     - header macros, y 43.0 to 76.6, rows above and below
   * - channel
     - 32.04
     - 11.21
     - ingress decode, R0 and R1, device port logic further south
   * - filter block
     - 43.24
     - 47.55
     - four banks, y 1.1 to 85.2, a 14.1 um channel between the pairs
   * - payload block
     - 90.87
     - 61.65
     - eight macros, y 1.1 to 68.4, two 14.1 um channels
   * - egress strip
     - 152.52
     - 14.13
     - egress registers

The header pair must be flush with the west edge, and the filter block must
abut the payload block, because the band from west to east needs
30.72 + 14 + 47.44 + 14 + 61.44 + 14 = 181.6 um with every channel, and the
core is 165.5 um wide.

The channel between the header pair and the filter block is 11.21 um, not
14 um. The 14 um rule is for channels that macro pins face, where the pin
escapes, hold buffers and BIST multiplexers need rows. No pin faces this
channel: the header pair's pins face their own channel, and the west filter
pair's pins face the filter channel. The routed layout bears this out. In run
route-pins-1 the channel used at most 32.8% of the tracks of any layer (M5),
against 25.7% in a payload channel and 28.7% in the filter channel, with no
global-route overflow and no router markers anywhere
(``scripts/channel_usage.tcl``, wire length against track length in the
channel's box, power straps counted as free tracks). We therefore keep the
channel at 11.21 um.

Pins
~~~~

Every port is placed by the pin plan (``flow/pins.tcl``), which finds the
ports by name and places them in bit order, group after group, in the order of
the data flow. West and east edges are listed from south to north, north and
south edges from west to east. Pins go on M4 at the west and east edges and on
M5 at the north and south edges. No pin stands in front of a macro that is
flush with the edge, nor beside the keep-out.

The pitch is two tracks (0.096 um) on every edge, one track for the pin and
one free beside it. The east edge sets it. Its 619 pins must stay below the
keep-out, in 87.7 um, which allows 0.142 um a pin, and three tracks
(0.144 um) do not fit. One pitch on every edge gives the top a single rule for
the abutting link layer, fabric and device port. Groups stand 0.96 um apart.
The clock pins stand 2 um apart at the middle of the north edge.

.. list-table:: Pin plan
   :header-rows: 1

   * - edge
     - group, in order
     - pins
     - place (um)
   * - west
     - ``ing_valid``, ``ing_ready``, ``ing_data[0]`` to ``[255]``
     - 258
     - y 9.1 to 33.8, centred below the header pair
   * - east
     - bytes 0 to 31: ``egr_be[k]`` then ``egr_data[8k]`` to ``[8k+7]``
     - 288
     - y 4.1 to 31.7, centred on payload macros 0 to 3, which hold them
   * - east
     - bytes 32 to 63, as above
     - 288
     - y 37.8 to 65.4, centred on payload macros 4 to 7
   * - east
     - ``egr_addr[0]`` to ``[39]``, ``egr_valid``, ``egr_credit``, ``egr_active``
     - 43
     - y 66.3 to 70.4
   * - south
     - acknowledges: ``dev_ack_valid``, ``dev_ack_tag``, ``dev_ack_ready``
     - 6
     - x 16.3 onwards, centred west of the filter block
   * - south
     - invalidations: ``dev_inv_valid``, ``dev_inv_addr``, ``dev_inv_tag``, ``dev_inv_credit``
     - 46
     -
   * - south
     - notices: ``dev_ntc_valid``, ``dev_ntc_evict``, ``dev_ntc_way``, ``dev_ntc_addr``, ``dev_ntc_credit``
     - 44
     - up to x 27.1, nearest the filter
   * - north
     - AXI write (AW, W, B), AXI read (AR, R), each valid and ready before its bus, then ``rst_axi_n``
     - 107
     - x 69.1 to 80.9
   * - north
     - ``clk_axi``, ``clk_core``, ``tck``
     - 3
     - x 81.9, 83.9 and 85.9
   * - north
     - ``rst_core_n``, TAP (``trst_n``, ``tms``, ``tdi``, ``tdo``), ``scan_mode``,
       ``scan_en``, then ``scan_in[k]`` beside ``scan_out[k]`` for k = 0 to 15
     - 39
     - x 86.9 to 92.3

The floorplan check in CI holds every edge to this order and pitch, and fails
on the placed layout with two egress pins swapped. The hand-off pin order file
lists the result.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the north edge near the centre, beside ``clk_axi`` and
``tck``. Port registers sit on three edges (west, east and south) and must
arrive within 55 ps of their mean (5% of the period), so the tree is balanced
for them first. Macro clock pins hang on the register tree. The ``clk_axi``
tree is matched to the insertion delay of ``clk_core`` at the crossing
registers, because the two are timed with aligned edges.

Timing budgets
--------------

Stages
~~~~~~

At SS (0.63 V, 100 C) a scan flop takes about 71 ps from clock to output at
light load and needs about 36 ps of setup (library tables). With 30 ps of
uncertainty and the 5% derate on the launch flop and the logic, a stage has
``(1,111 - 30 - 36) / 1.05 - 71 = 924`` ps of logic. We plan stages to about
850 ps, to leave room for derate on the clock tree and for wires that placement
lengthens. A path that starts at a macro spends 240 ps before its first gate.

.. list-table:: Planned stages at SS (estimate)
   :header-rows: 1

   * - stage
     - logic (ps)
     - content
   * - R3
     - 600
     - bank read 240, bank select 60, parity over 32 bits 130, hit and way
       60, wire from the filter channel 110
   * - R4
     - 550
     - 16 compares of 40 bits, priority select, merge or allocate, entry
       write enables
   * - R6
     - 400
     - payload read 240, wire and buffers to the egress strip
   * - others
     - below 450
     -

R3 is the longest planned stage and is reported first. It rests on the
typical-only macro view.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. Inside
the block a path has the period less the outside delay, the uncertainty, the
register's setup or clock-to-output, and 55 ps of port-register skew. We use
55 ps on ``clk_axi`` too, tighter than the 5% of its period that the bound
allows.

.. list-table:: Port budgets inside the block (ps, estimate)
   :header-rows: 1

   * - ports
     - period
     - outside
     - uncertainty
     - register
     - skew
     - inside
   * - ingress in
     - 1,111
     - 500
     - 30
     - 36
     - 55
     - 490
   * - ``ing_ready``
     - 1,111
     - 500
     - 30
     - 80
     - 55
     - 446
   * - device in
     - 1,111
     - 445
     - 30
     - 36
     - 55
     - 545
   * - device out
     - 1,111
     - 445
     - 30
     - 80
     - 55
     - 501
   * - ``egr_credit``
     - 1,111
     - 610
     - 30
     - 36
     - 55
     - 380
   * - egress out
     - 1,111
     - 610
     - 30
     - 80
     - 55
     - 336
   * - AXI in
     - 2,222
     - 1,100
     - 30
     - 36
     - 55
     - 1,001
   * - AXI out
     - 2,222
     - 1,100
     - 30
     - 80
     - 55
     - 957

The register column is setup for inputs and clock-to-output (with the
boundary cell's output inverter) for outputs. The egress outputs are the
tightest, which is why their registers sit in a strip on the east edge.

Power and IR drop
-----------------

M1 and M2 follow the rows, M5 to M7 carry straps, and M8 and M9 carry the grid
from bumps on a 50 um pitch, VDD and VSS alternating. Signals route on M7 and
below.
The macro supply pins are M4 stripes across each macro and are reached from the
M5 straps above it.

The limit is 3% per rail at 1.25 times the power of back-to-back stores with
half of them hitting the filter. Static drop is linear in current, so at the
workload's own power the drop must stay within 3% / 1.25 = 2.4%, about 17 mV
of the 0.7 V typical supply. The macros add 10 x 3 mW + 4 x 2.5 mW = 40 mW to
the workload power, and 24 mW of that sits in the payload block in the
south-east corner, which is where we expect the largest drop. Cell power is
known only once the workload runs on the netlist. The block is signed off as
one flat level, so the 2.4% is not divided further inside it.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

At the workload the standard cells draw 8.3 mW of dynamic power at TT
(sign-off run pins-1, power by instance), so they switch
8.3 mW / (0.7 V squared x 900 MHz) = 18.8 pF a cycle and take 13.2 pC from
the rails each cycle. The macros draw the rest of the workload power through
their own supply pins. If the on-die capacitance alone supplied one cycle's
charge, the rails would droop by 18.8 pF / C of the supply, so 10% would need
188 pF. The cells' own capacitance between the rails is about 45 pF (about
10 fF/um2 over 4,470 um2 of cells, taken from an inverter with its input low),
which leaves 143 pF for decap cells.

The kit's decap cells were measured in the simulator from the kit's extracted
netlists (``make decap-capacitance``). At TT an R-flavour DECAPx10 gives
5.36 fF in 0.32 um2 (16.7 fF/um2), DECAPx6 3.25 fF, DECAPx4 2.19 fF, DECAPx2
1.13 fF and DECAPx1 0.56 fF. SS gives 13% less. The L and SL flavours add 1 to
2% and leak 1.4 and 1.8 times as much, so we use R cells only.

At 54% the core less the keep-out has about 8,500 um2 of free sites, which
hold at most 140 pF of decap. We fill three quarters of them, 110 pF, and
leave a quarter for the buffers of the ECO stage and for fillers. The decap
cells are placed after global routing and before detailed routing, where the
flow's drop map of the cells is deepest, so they gather beside the payload and
filter channels, the egress strip and the clock buffers. With the cells' own
45 pF the block then carries about 155 pF between the rails, and one cycle's
charge with no help from the grid would pull the rails down by about 12%.
The grid and the bumps supply most of that charge within the cycle, so the
real droop is smaller. No dynamic drop analysis was run.

Release 1.1 ECO
---------------

Release 1.1 changes one thing: the event counters ``COUNT[0]`` to ``COUNT[11]``
stop at 0xFFFF_FFFF instead of wrapping (interface specification, Registers).
It is built as a functional ECO on the routed database of release 1.0, so the
block keeps its pins, outline, clock tree and the placement of every cell that
the change does not touch. The RTL and test bench changes are patches applied
to a copy of the sources (``eco/``), and release 1.0 still builds from
``rtl/`` to the same final DEF.

Forming the stop
~~~~~~~~~~~~~~~~

A stopped counter must hold without a new flop, so the stop is an all-ones
detect on the counter's own bits that gates its enable. A clear still wins,
because it is decided ahead of the enable. Synthesis does not build the detect
as a separate tree: the carry into bit 32 of the incrementer is the same
function, so the detect is taken from the end of the ripple carry chain, and
the gated enable then fans out to all 32 bits. That chain was the worst path of
release 1.0 (``u_csr.count[4]``, +109.5 ps at SS), so the change lengthens the
block's worst path by the detect and the enable's fanout.

The first ECO layout showed it (run eco-slack-1): the worst path ran from
``u_csr.count[1][1]`` through 19 OR gates of the chain, then through the enable
with a fanout of 16 and two more levels, into ``u_csr.count[1][10]``, at
+94.0 ps, 15.5 ps below release 1.0. The ECO therefore repairs the copied
cones for setup with a target of 125 ps in the flow's own timing, which reads
about 5 ps below sign-off. Only sizes, buffers and threshold swaps of the new
cells are allowed. With that, sign-off read +158.2 ps on the ECO layout (run
eco-slack-2), and the counter paths are no longer the worst of the block.

Patch
~~~~~

The patched RTL is synthesized with the release 1.0 script and settings. The
registers whose next state changes are the 384 bits of the twelve counters.
Their fan-in cones are taken from the new netlist net by net. A net whose
structure, down to registers, ports and macros, equals that of a net of the
routed layout is taken from the layout, and any other gate is copied. In
release 1.1 that gives 1,532 copied gates and 959 layout nets that now also
feed the cones. Synthesis maps the whole design slightly differently after the
change (2,700 registers have cones of another structure), but only the
counters change their function, and the other registers keep their release 1.0
logic. The equivalence check of the final netlist against the new synthesized
netlist covers every register.

The data pins of the 384 flops move to the new cones, and the gates that then
drive nothing are removed, repeatedly: 1,324 gates. Scan and clock pins are
not touched.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Every cell of release 1.0 is locked while the new cells are placed. A new cell
starts at the mean place of the layout cells that it connects to (the drivers
of its inputs and the registers that it feeds); cells with no such neighbour
follow their new neighbours. The free sites of release 1.0 are three quarters
decap, so decap cells give way where the new cells land. The new cells' widths
are summed in bins of one row by 5 um, and each bin, and the rings of bins
round it where it has too few, gives up twice that width of decap. With 1.25
times the width, the new cells were packed so densely that the incremental
global route overflowed (685) and detailed routing left 2,722 markers; with
twice the width it routes clean.

Only the new cells are repaired. The cells and the untouched nets of release
1.0 are marked dont-touch; buffers may go onto the layout nets that now also
feed the cones, because some of them are driven far from the counters. Pin
swaps, cloning, buffer removal and the closing steps of the repair are left
out, since they reached release 1.0 cells whatever their marks. Only the nets
whose pins changed are routed again. The release 1.0 timing ECO stage then
runs on the result, with its hold floor of 10 ps.

Spare cells
~~~~~~~~~~~

Release 1.0 carries no spare cells. Since this ECO changes the base layers
anyway, it also places a spare set for later metal-only fixes. The fixes that
this block is likely to need are a missing or inverted term of an enable or a
condition, a wrong select between two values, a wrong bit of a compare or
parity, a hold or slew fix, and a bit delayed by one cycle. One cluster holds:

.. list-table:: Spare cluster
   :header-rows: 1

   * - cells
     - for
   * - 2 x ``NAND2x1``, 2 x ``NOR2x1``
     - a term added to or taken from a condition
   * - 1 x ``AOI21x1``, 1 x ``OAI21x1``
     - a condition of three terms in one cell
   * - 2 x ``INVx2``
     - a polarity, or the select of the mux
   * - 1 x ``AO22x1``
     - a two-input mux with one inverter (the kit has no mux cell)
   * - 1 x ``XOR2x1``
     - a compare or parity bit
   * - 2 x ``BUFx2``
     - a hold or slew fix, or a long wire split
   * - 1 x ``DFFHQNx1``
     - a bit delayed by one cycle
   * - 1 x ``TIELOx1``
     - ties every spare input low

The flop is not a scan flop and joins no chain, and its clock pin is tied low
until a fix connects it. The sign-off's structure, crossings and clock checks
passed with the eleven spare flops in place (runs eco-check-1 and
eco-slack-1). A fix that uses one leaves that flop outside the scan chains.

Clusters follow the registers: one for each unit of a few hundred registers,
and one for each further 650 or so, so the pending table (1,895 registers) has
three, the release pipeline (1,223) two, and ingress, slot table, filter and
CSR one each. The TAP, BIST and wrapper control share one, as do the egress
and device port, whose logic is mostly boundary cells. That is 11 clusters and
154 cells. A cluster is placed at the mean place of its unit's registers
(split from west to east where a unit has several), and decap cells give way in
the nearest bins that hold some, ring by ring, with twice the set's width. The
cells are named ``spare_UNIT_N_KIND_M``, kept from removal and resizing, and
their tie nets are ``spare_UNIT_N_tie_low``.

After the new cells and the spares the block keeps 27,235 decap cells, 100.2 pF
at TT of the 110.0 pF of release 1.0. With the cells' own capacitance the block
carries about 145 pF between the rails instead of 155 pF.

ECO targets
~~~~~~~~~~~

The sign-off of release 1.1 compares the layout with the final DEF of release
1.0 and bounds what changed:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - from
   * - cells added
     - at most 1,900
     - 1,532 copied gates, 154 spares, and 15% of the patch for repair buffers
   * - cells removed
     - at most 1,550
     - the old cones of the same counters, which map to about as many gates as the new ones
   * - cells resized, cells moved
     - 0
     - every release 1.0 cell is locked and dont-touch
   * - nets rerouted
     - at most 5,000
     - about three nets for each added cell: its own, the layout net that it taps, and nets of removed gates and of the router's neighbours
   * - setup slack
     - at least +109.5 ps
     - release 1.0's sign-off
   * - hold slack
     - at least +12.4 ps
     - release 1.0's sign-off

The frozen comparison keeps ports, pins, pin order, outline, the clock tree and
the placement of every release 1.0 cell, except the 1,324 removed gates, which
are listed by name, and the eleven spare flops, which count as clock tree sinks
although their clock pins are tied.

Release 1.2 ECO
---------------

Release 1.2 changes two constants so that a part gives its release: ``ID``
reads 0x5A0B_0102 and the IDCODE version is 2 (0x25B0_B001). Releases 1.0 and
1.1 both read 0x5A0B_0100 and 0x15B0_B001 (interface specification, Registers
and Test access). The base layers of release 1.1 are kept, so the change is a
metal-only ECO on its final database. It uses the spare cells placed in release
1.1 and changes only wires. The RTL and bench changes are patches of their own
in ``eco/metal/``, applied after release 1.1's to a copy of the sources.

Logic of the change
~~~~~~~~~~~~~~~~~~~

Three register bits change their next state, and no other: ``axi_rdata[1]``
takes 1 where it took 0 on a read of ``ID``, and ``data_shift[28]`` and
``data_shift[29]`` of the TAP take 0 and 1 where they took 1 and 0 in
Capture-DR with ``IDCODE``. The patch is derived at gate level from the
release 1.1 netlist, and the equivalence checks against the synthesized
patched RTL prove it.

After the change, bit 1 of the read data has the same function as bit 8: 1 on
a read of ``ID``, 0 on a read of ``CONTROL``, the core's read value on any
other mapped read, 0 on an unmapped read or in reset, and the held value while
no read is in flight. In release 1.1 bit 8's next state is one gate,
``(busy | q) & (core | A) & B``, where net ``_11734_`` (A) is the ``ID``
address decode or no read, and ``_11735_`` (B) is set out of reset for a read
that is mapped and not of ``CONTROL``, or with no read. Bit 1 needs the same
function with its own core value and register output, which two spares give:

* ``OAI21`` with inputs ``_11718_`` (core read value, bit 1), ``_11734_`` and
  ``_11735_`` gives ``~((core | A) & B)``.
* ``AOI21`` with inputs ``_04512_`` (``read_busy`` inverted), ``_00006_``
  (``axi_rdata[1]`` inverted) and the ``OAI21`` output gives the next state,
  which goes to the register's data pin.

In the TAP, Capture-DR (net ``_15876_``) and the ``IDCODE`` instruction
decode (net ``_15873_``) already exist, because the other IDCODE bits capture
through them. Bit 28 must be forced low by both: an ``AOI21`` of the two and
of ``_21949_``, the inverted next state of release 1.1, which the release 1.1
inverter took to the data pin. Bit 29 must be forced high by both: an ``AO22``
of the two and of ``_15946_``, the next state of release 1.1, on both inputs of
its second pair.

Spares
~~~~~~

The change needs two ``AOI21``, one ``OAI21`` and one ``AO22``. A cluster has
one of each, so the ``CSR`` cluster gives its ``AOI21`` and ``OAI21`` and the
test cluster (TAP, BIST and wrapper control) its ``AOI21`` and ``AO22``. No kind
had to come from another cluster. The ``CSR`` cluster lies about 31 um west of
the read data register and the test cluster about 28 um west of the TAP's data
register, so the new wires are long and the spares are single-strength cells.
The read data path still has over 600 ps of setup slack at SS, and the TAP
runs at 50 MHz.

Two gates drive nothing after the change: the ``AO32`` that formed bit 1's next
state and the inverter in front of bit 28. Both stay in place with their inputs
connected. Cutting their inputs would route four more nets and take their pins
to the tie cell of a cluster far away. An input left connected costs only its
pin capacitance, which the timing of release 1.1 already includes, and a gate
with an open output holds no node floating. The OAI22 that formed bit 29's next
state still drives it, now into the ``AO22``.

Routing
~~~~~~~

The patch (``eco/metal/spares.tsv``) names each spare pin and register data
pin with its net. The layout stage disconnects those pins from the tie nets and
the old data nets, connects them, removes the wires of every net whose pins
changed, and routes only those nets incrementally. Antennas may be cured by
metal bridges only, since a diode or repeater would be a new cell. The stage
fails if any cell differs in master, place, orientation or status from release
1.1. Fill and decap stay as they are.

ECO targets
~~~~~~~~~~~

The sign-off of release 1.2 compares the layout with the final DEF of release
1.1 and keeps ports, pins, pin order, outline, the clock tree, the placement
and the base layers, with no exception:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - from
   * - cells added, removed, resized, moved
     - 0
     - a metal-only change
   * - nets rerouted
     - at most 17
     - the nine nets that the spares' inputs join, the four spare outputs, the
       two data nets that the registers leave, and the two clusters' tie nets
   * - setup slack
     - at least +158.288 ps
     - release 1.1's sign-off (+158.3 ps), as recorded to the femtosecond
   * - hold slack
     - at least +12.873 ps
     - release 1.1's sign-off (+12.9 ps), as recorded to the femtosecond

1 GHz grade (release 1.3)
-------------------------

The faster product runs every scale-up port at 1 GHz. Release 1.3 is a second
implementation of release 1.2's function with ``clk_core`` at 1.000 ns and
``clk_axi`` at 2.000 ns, built from the RTL in its own flow folder
(``build/grade``) with its own settings (``grade/settings.tcl``). It drops into
the same top floorplan: the outline, keep-out, pin shapes, pin order and the
M8/M9 grid under the bump sites are release 1.2's. Release 1.2 stays the
900 MHz grade, and releases 1.0 to 1.2 rebuild to their final DEFs.

The sources are release 1.2's (``rtl/`` with the patches of ``eco/`` and
``eco/metal/``), unchanged, so ``ID`` and IDCODE read as in release 1.2 and the
part marking tells the grades apart. No RTL timing fix was needed, and no cycle
was added.

Periods and bounds
~~~~~~~~~~~~~~~~~~

``tck`` stays at 20 ns and the shift period at 10 ns. The grade's entry files
(``constraints/*_1g.sdc``) set the core and AXI periods before they read
``srob.sdc``, and every bound stated as one period follows them: the reset
bounds of ``rst_core_n`` and ``rst_axi_n`` become 1,000 and 2,000 ps, and the
bound on the ``tck`` crossings 1,000 ps. The 900 MHz entry files leave the
periods at 1,111 and 2,222 ps. Uncertainty (30 ps setup, 8 ps hold) and OCV
(5%, 10% on the typical-only macro views) are unchanged.

Port budgets
~~~~~~~~~~~~

The neighbours and the top's wires are the same in both grades, so the outside
delays stay in ps and the block absorbs the whole 111 ps (222 ps on AXI). With
the register and skew terms of the table in Ports:

.. list-table:: Port budgets inside the block at 1 GHz (ps, estimate)
   :header-rows: 1

   * - ports
     - period
     - outside
     - inside at 1 GHz
     - inside at 900 MHz
   * - ingress in
     - 1,000
     - 500
     - 379
     - 490
   * - ``ing_ready``
     - 1,000
     - 500
     - 335
     - 446
   * - device in
     - 1,000
     - 445
     - 434
     - 545
   * - device out
     - 1,000
     - 445
     - 390
     - 501
   * - ``egr_credit``
     - 1,000
     - 610
     - 269
     - 380
   * - egress out
     - 1,000
     - 610
     - 225
     - 336
   * - AXI in
     - 2,000
     - 1,100
     - 779
     - 1,001
   * - AXI out
     - 2,000
     - 1,100
     - 735
     - 957

The specification rounds the same budgets with 5 ps less register time (about
384, 439, 230 and 274 ps for ingress, device inputs, egress outputs and
``egr_credit``).

Release 1.2 at 1 GHz
~~~~~~~~~~~~~~~~~~~~

Before the first layout of the grade, release 1.2's routed database was timed
with the grade's constraints in every mode, setup at SS and hold at FF
(``make grade-screen``, run grade-screen-1). An endpoint that misses there is
one that had less than 111 ps (``clk_core``) or 222 ps (``clk_axi``) at 900 MHz.
None missed. The flow's own timing reads about 30 ps under the sign-off's on
this layout (+128.1 against +158.3 ps at 900 MHz), so the worst setup slack of
+17.1 ps stands for about +47 ps at sign-off.

.. list-table:: Setup path classes of release 1.2 under 50 ps at 1 GHz (flow timing, SS)
   :header-rows: 1

   * - class
     - worst
     - endpoints under 100 ps
   * - ``u_pending_table`` ``valid`` to device-port wrapper cells
     - +17.1
     - 27
   * - ``ing_ready`` output
     - +39.1
     - 1
   * - ``u_filter`` queue to ``u_pending_table.alloc_conflict``
     - +40.9
     - 1
   * - ``u_release`` R4 line to the pending table's byte-enable gates
     - +42.1
     - 17
   * - ingress wrapper cells to ``u_csr`` error status
     - +46.7
     - 32
   * - ``u_csr`` counter carries
     - +47.9
     - 88
   * - ingress wrapper cells to the skid-buffer gates
     - +48.5
     - 19

``clk_core`` endpoints by setup slack: 3 under 25 ps, 23 from 25 to 50, 83
from 50 to 75, 237 from 75 to 111 and 14,915 above. The worst ``clk_axi``
endpoint has between 150 and 222 ps. Hold is not moved by the period (+12.9 ps
at FF on the scan shift path). So the grade needs no RTL change and no macro
move: the synthesis at 1.000 ns and the flow's repair take up the classes above,
and the macros and pins stay where release 1.2 has them.

Area and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The free core is 18,577.5 um2 and the floorplan check holds utilization at 54%
within one point, which left release 1.2 (54.7%) about 56 um2 of growth.
Timing is taken by threshold voltage first: synthesis maps at 1.000 ns with
the same SLVT price, and the flow's repair swaps Vt before it sizes. The SLVT
share is held by the layout figures to the cap of 35%.

Release 1.2's repair margins (85 ps setup and 15 ps hold at the tree and global
route) took 1,474 endpoints into setup repair at 1 GHz and put the grade at
55.1%, over the band. The flow's timing reads about 30 ps under the sign-off's,
so the grade repairs setup to 20 ps and hold to 10 ps there, and the ECO stage
still repairs hold below 10 ps on the routed layout. The grade then sits at
54.8% with 6.9% SLVT (runs grade-route-2 to grade-route-4).

Grid
~~~~

At the 1 GHz workload, with the macro power scaled to 3.34 and 2.78 mW, release
1.2's grid would drop about 1.75% on VDD and 1.40% on VSS. The block must keep
1.48% and 1.13%, so that the drop ahead of the bump sites (0.91% and 1.27% at
the 1 GHz current) still fits in 2.4%.

We found where the drop is taken with the flow's own drop analysis
(``scripts/ir_estimate.tcl``) on release 1.2's final database, at the 1 GHz
powers of release 1.2's workload and the same feed points, by setting the
resistance of one layer or a group of layers near zero (run grade-ir-1). This
estimate reads 18% above the sign-off at 900 MHz (1.87% against 1.58% on VDD),
so its figures are compared with each other only.

.. list-table:: Drop estimate at the 1 GHz current, release 1.2's grid
   :header-rows: 1

   * - layers set near zero
     - VDD
     - VSS
   * - none
     - 2.08%
     - 1.65%
   * - M9
     - 0.96%
     - 1.08%
   * - M8
     - 1.19%
     - 1.02%
   * - M7
     - 1.01%
     - 1.07%
   * - M6
     - 1.06%
     - 0.87%
   * - M5
     - 1.17%
     - 1.15%
   * - any one via layer V5 to V8
     - 1.90 to 2.04%
     - 1.54 to 1.61%
   * - M8, M9 and V8
     - 0.73%
     - 0.76%
   * - M5 to M9 and their vias
     - 0.33%
     - 0.33%

Each metal layer from M5 to M9 takes a share, the vias little. The drop is
taken spreading sideways from the bumps through the upper layers, and the worst
points are the payload macros, whose power is the largest and farthest from the
VDD bump rows. M8 and M9 already give each net 31.5% of their area, as far as
the spacing of wide metal allows, and they must stay under the same bump sites.
So M7 and M6 take the current: M7 grows from 6.3% to 27.8% of its area for
each net, as straps of 0.6 um every 2.16 um (the deck allows M7 no wider than
0.64 um), and M6 from 6.7% to 13.3%, as straps of 0.576 um on the old 4.32 um
pitch. M5 stays as it was, since its straps feed the rails and the macro pins.

.. list-table:: Grid variants, drop estimate at the 1 GHz current
   :header-rows: 1

   * - M6 and M7 straps for each net
     - VDD
     - VSS
   * - release 1.2 (M6 0.288/4.32, M7 0.544/8.64)
     - 2.08%
     - 1.65%
   * - M7 1.6/8.64
     - 1.78%
     - 1.42%
   * - M7 2.4/8.64
     - 1.56%
     - 1.29%
   * - M7 2.4/8.64, M6 0.576/4.32
     - 1.55%
     - 1.15%
   * - M7 0.6/2.16, M6 0.576/4.32 (grade)
     - 1.54%
     - 1.13%

Scaled by the 900 MHz ratio of sign-off to estimate (0.845), the grade's grid
gives about 1.30% and 0.96%. The sign-off read 1.25% and 1.01% on the grade's
final layout (run grade-full-2). The M7 straps leave about 72% of M7 and 73% of M6
to signals, which at release 1.2's global-route demand (14% of M7, 35% of M6)
is ample.

Clock, spares and decap
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built with release 1.2's settings, and the mean ``clk_core``
arrival at the port registers must stay within 10 ps of 213.1 ps at SS, so
that the top's balance still holds (``make grade-clock-arrival``). The spare
clusters are release 1.1's, the same kinds, counts and units, but placed with
the logic after global placement rather than by ECO. Decap follows the rule of
Decoupling capacitance: 110 pF, since the charge a cycle does not change with
the clock.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``signoff/srob_1g.toml`` includes the grade's locked limits and the common
settings, its five modes from the grade's entry files, a workload at the
bench's 1.000 ns and a frozen table against release 1.2's final DEF that keeps
ports, pins, pin order and outline, with no exception. The bench is the
released one with its twelve runs at 1.000 ns. The project's own checks hold
the VSS drop at 1.13%, the clock arrival, the utilization band and SLVT share,
and compare the grade's abstract with release 1.2's.

Power recovery of the 1 GHz grade (release 1.4)
-----------------------------------------------

The faster product carries eight blocks, and release 1.3 takes 120.9 mW on the
workload. Release 1.4 is a low-power revision of the grade with the workload's
power at most 90 mW. It keeps release 1.3's function, clocks, outline,
keep-out, pin shapes, pin order and M8/M9 grid under the same bump sites, and is
built from its own patched RTL in its own flow folder (``build/lp``, settings in
``lp/settings.tcl``). Releases 1.0 to 1.3 rebuild to their final DEFs.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.3's final layout was signed off again and its workload power split by
kind (``scripts/power_kinds.py``, run lp-study-1). The macro clock pins are
charged 1.345 pJ on each edge in the macros' Liberty, whatever the enables do,
so each of the 24 pins takes 2.69 mW at 1 GHz.

.. list-table:: Workload power of release 1.3 by kind (mW, run lp-study-1)
   :header-rows: 1

   * - kind
     - power
   * - fixed macro power of the specification (10 x 3.34, 4 x 2.78)
     - 44.52
   * - macro clock pins
     - 64.56
   * - macro data, address and enable pins
     - 0.44
   * - clock tree
     - 2.09
   * - flops
     - 4.11
   * - other logic
     - 3.36
   * - leakage (TT)
     - 1.85
   * - total
     - 120.94

Only the clock pins are worth gating. The workload releases 600 stores in
2,188 cycles, so each payload port is enabled on about one cycle in 3.6, a
filter bank on fewer, and a gate that passes only enabled edges would leave
about 15 mW of the 64.6 mW. With the covering enables below the block should
land near 73 mW, 17 mW under the goal. The other levers pay little: holding
the macro inputs when idle acts on 0.44 mW, flop clock gating on part of
4.11 mW, and Vt recovery on part of 1.85 mW of leakage with 6.9% SLVT cells.
None of them is needed for the goal, and none is taken.

Enable screen
~~~~~~~~~~~~~

A gate placed where the macro's clock buffer is fed sees its clock edge at the
buffer's input, about 67 ps ahead of the macro pin, and needs 57 to 66 ps of
setup at SS in place of the macro's 50 ps. Before the first layout, release
1.3's macro enable paths were timed at SS in the functional and BIST modes
(``make lp-enable-screen``, ``scripts/enable_screen.py``, run lp-study-1), and
the slack at the gate taken as the slack at the pin, less the buffer's lead,
less 16 ps of extra setup.

.. list-table:: Macro enable paths of release 1.3 against a gate's edge (SS, ps, run lp-study-1)
   :header-rows: 1

   * - enables
     - start
     - slack at the pin
     - lead
     - slack at the gate
   * - header write (``wen_in``)
     - ``u_ingress`` skid count
     - 197.9
     - 67.0
     - 114.9
   * - header read (``ren_in``)
     - ``u_filter`` active
     - 270.9
     - 67.5
     - 187.4
   * - filter chip enables (``ce_in``)
     - ``u_release`` R2 line
     - 271.7
     - 68.1
     - 187.6
   * - payload write
     - ingress valid wrapper cell
     - 345.7
     - 62.7
     - 267.0
   * - payload read
     - ``u_release`` R5 valid
     - 473.4
     - 63.2
     - 394.2
   * - BIST enables (all macros)
     - ``u_mbist`` enables
     - 495.1
     - 63.2
     - 415.9

No class comes under 60 ps at the gate, so the payload and filter gates take
their pins' own enables. The header read and write enables are the two that are
decided in the access cycle through the fill bypass and the 128:1 slot
multiplexers. They keep over 100 ps in release 1.3's placement, but that margin
rests on where placement puts the header macros and the slot table, so these two
take a covering enable of flops as planned and their paths no longer pass the
multiplexers.

Change
~~~~~~

The RTL change is one patch (``lp/rtl.patch``) on top of release 1.2's patched
RTL. Each macro wrapper has one ``srob_clock_gate`` for each clock pin
(``rclk``, ``wclk``, the filter RAM's ``clk``), with ``scan_en`` on the test
enable as for every other clock gate. The gate enable is the BIST enable in
BIST mode and the wrapper's gate enable input otherwise.

.. list-table:: Gate enables
   :header-rows: 1

   * - pin
     - gate enable outside BIST
     - pin enable it covers
   * - payload ``rclk``
     - ``payload_rd_en``
     - the same
   * - payload ``wclk``
     - ``payload_wr_en[k]``
     - the same
   * - filter ``clk``
     - ``bank_en[k]``
     - the same
   * - header ``wclk``
     - ``source_valid & phase == PHASE_HEADER``
     - ``header_wr_en``, which needs ``consume`` and so ``source_valid``
   * - header ``rclk``
     - ``active & credit_available & table_available & ~alloc_hold``
     - ``release_valid``, which adds ``head_ready`` and ``~commit_waiting``

The macro enable pins keep their exact conditions. The macro models and views
change state and read data only on an edge with the pin's enable high, so a
gated edge with the enable low did nothing, and every register, macro content
and read data is unchanged in every mode as long as each pin's enable implies
its gate enable. In shift the gates are open. In capture the loaded enables
decide, and BIST runs through the same gates. ``ID`` and IDCODE read as in
releases 1.2 and 1.3, and no cycle is added.

Clock tree
~~~~~~~~~~

Release 1.3's clock-tree stage takes the macro clock pins off the tree and
hangs each on a BUFx4 fed two levels above the nearest register leaf, which
clocks the macros about one buffer ahead of their registers. With
``macro_clock_gates`` set (release 1.4 only), the stage takes the gate's clock
input off the tree in place of the pin, keeps the BUFx4 between the gate and
the pin, places the gate beside the buffer and feeds it from the tap after the
tree is built. An ICGx1 alone would drive the 25 fF pin with about 330 ps of
slew at SS.

The gate adds about one buffer's delay. Fed at release 1.3's level (run
lp-cts-1), the macro pins came 21.5 ps later than release 1.3's on average
(placement estimates at SS) and the tree stage's hold repair took 2,591 buffers
against release 1.3's 2,076. Fed one level higher (run lp-cts-2,
``macro_clock_lift`` 3), they came 3.7 ps earlier on average, the hold repair
took 1,006 buffers, and the gates' enables kept 156 ps or more at SS in the
functional mode.

The higher tap has a cost that only the routed layout showed. Its nets drive
large parts of the tree, and the 24 wires to the gates slowed them, so the port
registers came 11.8 ps past the 213.1 ps that the top balances to, over the
10 ps allowed (run lp-route-1). Fed through a BUFx8 placed beside the tap, one
a gate (``macro_clock_tap_buffer``), the tree kept its speed, but the BUFx8 and
its wire put the macro pins 14.4 ps later than release 1.3's on average
(lp-route-4).

The tap three levels up is the output of one of the tree's three level-2
buffers (BUFx12f). Release 1.4 gives the gates a branch of that level
(``macro_clock_branch_buffer``): a BUFx12f beside each level-2 buffer that
feeds gates, fed from the same net above it, drives the clock wires of those
gates alone. The tree below the tap keeps its load, and the gates get the
tap's arrival behind a buffer of the tree's own size. On the routed layout
(lp-route-7) the macro pins come 1.9 ps earlier than release 1.3's on average
at SS (from 37.8 ps earlier to 26.6 ps later, since the gates of a quadrant
share one branch), the port registers at 215.2 ps, and the layout needs 2,611
hold buffers against release 1.3's 3,456 (runs/lp-1.rst).

Results
~~~~~~~

Release 1.4's whole sign-off (run lp-full-3, layout of lp-route-7) passed at
72.77 mW, 48.17 mW under release 1.3 and 17.2 mW under the goal. The macro
clock pins dropped from 64.56 to 16.77 mW, as the study expected. The rest of
the block is within 0.3 mW of release 1.3.

.. list-table:: Workload power as the sign-off reports it (mW, runs lp-study-1 and lp-full-3)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - ``power_mw``
     - 120.94
     - 72.77
   * - ``macro_power_mw`` (fixed power included)
     - 111.33
     - 63.55
   * - ``internal_power_mw``
     - 70.29
     - 22.39
   * - ``switching_power_mw``
     - 4.28
     - 4.00
   * - ``leakage_power_mw``
     - 1.85
     - 1.85
   * - ``clock_power_mw``
     - 2.09
     - 1.97
   * - ``sequential_power_mw``
     - 4.11
     - 4.14
   * - ``combinational_power_mw``
     - 3.40
     - 3.11
   * - energy of the workload (2,188 ns, 600 stores)
     - 264.6 nJ, 441.0 pJ a store
     - 159.2 nJ, 265.4 pJ a store

By kind (``scripts/power_kinds.py``), the macro clock pins take 5.90 mW on
each payload port, 2.02 mW on the header reads, 1.48 mW on the header writes
and 1.48 mW on the filter banks. In the workload the gates pass 30,910 of
159,552 clock pin edges, 27,472 of them with the pin's enable high, so the
two covering enables of the header macros open about 12% more edges than
exact enables would, worth about 2 mW. Each gate itself takes about 1 uW; its
clock wire is counted at the buffer that drives it.

Every other figure of release 1.3 holds: setup +77.6 ps at SS (worst, a scan
input into a boundary cell, as in release 1.3; the gated read data keep
+131.1 ps) and hold +11.5 ps at FF in all five modes, the port budgets, IR
0.70% on VDD and 0.61% on VSS, the mean port-register arrival 215.2 ps, clock
slew 36.4 ps, utilization 54.4% with 6.0% SLVT cells, 16 chains of 374 flops,
23,804 synthesized and 28,886 placed cells, 3 cycles a store and 8 cycles of
latency.
