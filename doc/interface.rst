Stockerau-ROB interface
=======================

This note specifies what is seen at the ports and registers of ``srob``. It is
written to verify from. Cycle counts are in ``clk_core`` cycles unless a clock
is named. A transfer on a valid/ready channel happens at a rising edge at which
both are high. A credit is one cycle in which the credit input or output is high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - core clock, 1.111 ns (900 MHz); 10 ns in scan shift
   * - ``clk_axi``
     - in
     - AXI clock, 2.222 ns, divided from ``clk_core`` outside the block; its
       rising edges coincide with rising edges of ``clk_core`` at the pins
   * - ``tck``
     - in
     - test clock, 20 ns, asynchronous to both
   * - ``rst_core_n``
     - in
     - core domain reset, active low, asynchronous assertion
   * - ``rst_axi_n``
     - in
     - AXI domain reset, active low, asynchronous assertion
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous

Each reset is released inside the block through a two-stage synchronizer in
its own domain. Logic behind a reset sees the release two or three cycles after
the pin rises. A reset must be held low for at least four cycles of its clock.

Ingress (west edge)
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ing_valid``
     - in
     - flit valid
   * - ``ing_data[255:0]``
     - in
     - flit
   * - ``ing_ready``
     - out
     - block can take a flit in this cycle

A store is three flits in this order: header, payload flit 0 (bytes 0 to 31),
payload flit 1 (bytes 32 to 63). Byte ``i`` of a payload flit is
``ing_data[8*i+7:8*i]``. The first flit transferred after the core reset ends
is a header, and flits are counted in threes from there. Reserved header bits
are ignored.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - ``[45:0]``
     - byte address; ``[45:6]`` is the line address, ``[5:0]`` is ignored
   * - ``[47:46]``
     - reserved
   * - ``[56:48]``
     - sequence number ``seq[8:0]``
   * - ``[63:57]``
     - reserved
   * - ``[127:64]``
     - byte enables, bit ``i`` for byte ``i`` of the line
   * - ``[255:128]``
     - reserved

Window rule
~~~~~~~~~~~

The head is the oldest sequence number not yet released, 0 after a core reset.
For each header the block computes ``d = (seq - head) mod 512``:

.. list-table::
   :header-rows: 1

   * - ``d``
     - slot ``seq[6:0]``
     - outcome
   * - 0 to 127
     - free
     - taken; the slot fills with this store
   * - 0 to 127
     - not free, stored ``seq[7]`` differs
     - stall: ``ing_ready`` stays low until the slot is free, then taken
   * - 0 to 127
     - not free, stored ``seq[7]`` equal
     - duplicate: the store's three flits are taken and dropped, counted
   * - 128 to 255
     - any
     - stall until ``d`` falls below 128, then as above
   * - 256 to 511
     - any
     - replay: the three flits are taken and dropped, counted

The link layer presents a store with sequence number ``n`` only after every
store with a number up to ``n - 128`` has been presented, and replays a store
only while it is at most 255 behind the newest store presented. With these two
rules every stall ends, and a replay is never taken as new.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With no filter hit and no back-pressure, ``ing_ready`` stays high and the block
takes one flit a cycle, so it sustains one store every three cycles. A store
whose three flits have transferred, and whose predecessors have all been
released, is released at once. Its write is on the egress (``egr_valid``
sampled high) at most 8 edges after the edge at which its last flit transferred.
The bench reports this count as ``head_to_egress_cycles``.

``ing_ready`` is low during a core reset and until the filter clear after it
ends, and while the ingress is stalled by the window rule or by a merge write.
The block takes at most two flits after ``ing_ready`` has fallen (they are held
in the skid buffer). A source must keep ``ing_valid`` and ``ing_data`` stable
while ``ing_ready`` is low and ``ing_valid`` is high, as usual for valid/ready.

Egress (east edge)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``egr_valid``
     - out
     - line write valid, one cycle a write
   * - ``egr_addr[39:0]``
     - out
     - line address
   * - ``egr_be[63:0]``
     - out
     - byte enables
   * - ``egr_data[511:0]``
     - out
     - line data, byte ``i`` in ``[8*i+7:8*i]``
   * - ``egr_credit``
     - in
     - one credit returned by the fabric
   * - ``egr_active``
     - out
     - high while the core domain is out of reset and its filter clear is done

The block holds a credit counter that is zero after a core reset. Each write
spends one credit. The fabric returns credits only while ``egr_active`` is high.
When ``egr_active`` falls, the fabric discards its credit state and the writes
it has not accepted, and once it rises the fabric returns its full buffer depth.
A credit returned while ``egr_active`` is low is ignored. The fabric ignores
``egr_valid`` while ``egr_active`` is low, because the output register can
still show a write at the first edge after ``rst_core_n`` falls and in the
first edges after power-up. The buffer depth must
be at least four for the full rate, because a credit is out for at least ten
cycles, and at most 32, the size of the block's credit counter. Writes that left the egress are ordered by the fabric ahead of any
device read of that line sent later.

Device port (south edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``dev_inv_valid``
     - out
     - invalidation request
   * - ``dev_inv_addr[39:0]``
     - out
     - line address
   * - ``dev_inv_tag[3:0]``
     - out
     - pending-table entry number
   * - ``dev_inv_credit``
     - in
     - one invalidation credit from the device
   * - ``dev_ack_valid``
     - in
     - acknowledge
   * - ``dev_ack_tag[3:0]``
     - in
     - tag of the invalidation acknowledged
   * - ``dev_ack_ready``
     - out
     - block takes acknowledges
   * - ``dev_ntc_valid``
     - in
     - notice
   * - ``dev_ntc_evict``
     - in
     - 1 for evict, 0 for allocate
   * - ``dev_ntc_way``
     - in
     - way of the device cache
   * - ``dev_ntc_addr[39:0]``
     - in
     - line address
   * - ``dev_ntc_credit``
     - out
     - one notice credit; also the completion of the oldest notice

Every device pin is registered at the boundary.

* Invalidations use credits granted by the device. The block sends at most one
  invalidation for each credit received. The device grants credits only while
  ``dev_ack_ready`` is high, and at most 16 outstanding.
* ``dev_ack_ready`` is low in a core reset and during the filter clear, and high
  otherwise, so an acknowledge never waits behind a notice. An entry waits for
  its acknowledge from the edge at which its invalidation is sent. An
  acknowledge for a tag that is not waiting sets ``ERROR`` bit 1 and is
  otherwise ignored.
* The block grants four notice credits when the filter clear ends. It returns a
  notice's credit when that notice has been written to the filter, in arrival
  order. The device must not read a line before the credit of its allocate
  notice has returned.

The device must follow these rules, which the message model relies on:

* It accepts invalidations and returns acknowledges whatever its notices are
  doing. It acknowledges every invalidation, also one for a line it has
  evicted. For a line with a fill outstanding it acknowledges only after the
  fill returns, and drops that fill. A fill is outstanding from the device's
  read, which it sends only after its allocate notice's credit has returned.
  An invalidation that arrives between an allocate notice and the return of
  its credit is acknowledged at once, because holding it would wait on an
  allocate that waits on this invalidation's entry. An invalidation that
  arrives after the credit has returned, but before the read is sent, is
  acknowledged at once, and the device sends no read for that line.
* It ignores ``dev_inv_valid`` while ``dev_ack_ready`` is low, because the
  output register can still show a request at the first edge after
  ``rst_core_n`` falls and in the first edges after power-up.
* When ``dev_ack_ready`` falls in a core reset, the device drops its cache,
  discards every acknowledge it has not yet sent, and zeroes its invalidation
  and notice credit counts. It grants invalidation credits again only after
  ``dev_ack_ready`` has risen. This keeps an acknowledge from before the reset
  from releasing a store that reuses its tag.

Snoop filter
~~~~~~~~~~~~

The filter has 1,024 sets of two ways in four banks. The bank is line address
bits ``[1:0]``, the set bits ``[9:2]`` and the tag bits ``[39:10]``. A way is
32 bits: tag in ``[29:0]``, valid in ``[30]``, parity in ``[31]`` chosen so that
the 32 bits have even parity. Way 0 is bits ``[31:0]`` of the bank word and
way 1 bits ``[63:32]``.

.. list-table:: Notices and clears
   :header-rows: 1

   * - request
     - state of the way
     - outcome
   * - allocate X into way w
     - invalid
     - way w holds X, valid
   * - allocate X into way w
     - valid
     - sets ``ERROR`` bit 3, overwritten with X
   * - evict X from way w
     - valid with X
     - way w invalid
   * - evict X from way w
     - invalid
     - ignored, no error
   * - evict X from way w
     - valid with another line
     - sets ``ERROR`` bit 2, ignored
   * - clear of way w with tag T
     - valid with T
     - way w invalid
   * - clear of way w with tag T
     - anything else
     - ignored

Lookups of released stores have priority on a bank. Notices and clears use the
cycles that lookups leave, as a read and a later write, one at a time. Notices
are served in arrival order. A notice waits for the clears of its own set (bank
and set bits) that were requested before the block sampled it, and those clears
are served first. Apart from them, a notice that is ready to start and the
clears take turns. Because a clear writes only a way that still holds its tag,
the order of a clear against a notice of another line changes no filter state.
It shows in ``ERROR`` only when the device breaks its own rules (an allocate over
a valid way, or an evict of a line that the way does not hold). An entry's clear
is requested before its invalidation is sent, so a line that the device dropped
on an invalidation is invalid in the filter before an allocate into its way is
written.

An allocate notice for line X starts its filter read only when no pending-table
entry of X made before the notice reached the head of the notice queue is left,
and while such an entry is left the release pipeline releases nothing new. In
every other case stores of every line are released and written as with no
notice. A store to X that looks up the filter before the notice's write misses X
and passes, and the block returns the notice's credit only after that store's
egress write has left. Every entry made for X while the notice is at the head of
the queue, or before its credit has been returned, sends its invalidation only
after that credit, so the device drops the line's fill (device rules above). The
notice's read starts only when its wait has ended, so that it sees every clear
queued ahead of it.
An entry commits only after its clear has been written.

A lookup that reads a way with a parity error (odd parity over its 32 bits)
takes it as a hit, whatever its valid bit and tag. A way that holds the line
still wins, and otherwise the hit is on the way with the error, way 0 first.
The lookup sets ``ERROR`` bit 4 and counts as a filter hit (``COUNT[7]``), and
the store then allocates or merges as on any hit. The invalidation names the
store's line, so where the device does not hold that line it is only a spare
invalidation, which the device acknowledges, and the entry commits as usual.
The clear that follows invalidates the way, and removes the error, only if the
way reads valid with the entry's tag. Otherwise the way keeps its error, and
every later lookup of that set hits again until an allocate into that way or
the clear after a core reset rewrites it. Notices do not check parity and act on
the way as it reads. After such a hit, a line that the device then drops can
stay valid in a way that no clear reaches, and an allocate into that way sets
``ERROR`` bit 3 as well.

After a core reset the block writes every set of every bank invalid (256
cycles). Ingress, acknowledges and notices take nothing until the clear ends.

Pending table
~~~~~~~~~~~~~

A released store that hits the filter, and matches no entry, allocates any free
entry (``PENDING_ENTRIES`` entries, tags 0 up). The entry number is the tag of
the invalidation. Later released stores to the same line merge into the entry:
the store's enabled bytes overwrite the entry's bytes, and the entry's byte
enables become the OR of both. The entry keeps matching until its commit read
is granted. After the acknowledge and the filter clear, the entry's line is
written to the egress with its merged byte enables.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - two stores to one line released back to back
     - the second merges into the first's entry if the first allocated, else
       both pass in sequence order
   * - store to line X released while entry E of X is acknowledged but not
       yet committing
     - merges into E
   * - store to X released after E's commit read was granted
     - looks up the filter; passes or allocates, and its write leaves after
       E's write
   * - acknowledge in the same cycle as a merge decision for its entry
     - the merge lands; the commit reads after the merge write
   * - two entries of one line
     - commit in allocation order
   * - acknowledge for a tag that is not waiting (also one that comes before
       its invalidation is sent), or a duplicate acknowledge
     - sets ``ERROR`` bit 1, ignored
   * - allocate notice for X while an entry of X is pending
     - waits, and nothing new is released until the entry has committed
   * - allocate notice for X while a store to X is in flight
     - the store misses X and passes; the notice's credit is returned after
       the store's write has left
   * - store to X hits while an allocate notice for X is at the head of the
       notice queue or its credit has not been returned
     - its entry sends the invalidation after the notice's credit

Writes on the egress for one line leave in sequence order of the stores they
carry, and the data of a line write is that of the youngest store for each
enabled byte.

Configuration (AXI4-Lite, north edge)
-------------------------------------

AXI4-Lite slave on ``clk_axi``: ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``. One access of each
kind is served at a time. A write needs both address and data; it completes
with OKAY, or SLVERR at an unmapped address. A read of an unmapped address
returns zero with SLVERR. Write strobes are ignored (registers are written
whole). Address bits ``[1:0]`` are ignored. Bits that the tables do not name
read 0, and writing them changes nothing.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - block code and release, see ``ID`` fields; 0x5A0B_0102 in release 1.2
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``FREEZE``: counters and high-water marks hold. Bit 1 ``CLEAR``:
       writing 1 clears every counter and high-water mark; reads 0
   * - 0x008
     - ``ERROR``
     - RW1C
     - sticky: bit 0 duplicate, bit 1 unexpected acknowledge, bit 2 evict
       mismatch, bit 3 allocate over a valid way, bit 4 parity
   * - 0x00C
     - ``HIGH_WATER``
     - RO
     - ``[7:0]`` most slots in use, ``[20:16]`` most table entries in use
   * - 0x010
     - ``OCCUPANCY``
     - RO
     - ``[7:0]`` slots in use now, ``[20:16]`` table entries in use now
   * - 0x100 + 4 n
     - ``COUNT[n]``
     - RO
     - 32-bit event counters, listed below. From release 1.1 each stops at
       0xFFFF_FFFF and holds there; in release 1.0 they wrap to zero

.. list-table:: ``ID`` fields
   :header-rows: 1

   * - bits
     - field
     - release 1.2
   * - ``[31:16]``
     - block code
     - 0x5A0B
   * - ``[15:8]``
     - major release
     - 0x01
   * - ``[7:0]``
     - minor release
     - 0x02

The release fields were first raised in release 1.2. Releases 1.0 and 1.1
both read 0x5A0B_0100, so a release 1.1 part cannot be told from a release 1.0
part by ``ID``, although its counters stop where those of release 1.0 wrap.
The IDCODE of the TAP (section Test access) carries the release in its version
field.

.. list-table:: Identification by release
   :header-rows: 1

   * - release
     - ``ID``
     - IDCODE
     - change
   * - 1.0
     - 0x5A0B_0100
     - 0x15B0_B001
     - first release
   * - 1.1
     - 0x5A0B_0100
     - 0x15B0_B001
     - event counters stop at 0xFFFF_FFFF
   * - 1.2
     - 0x5A0B_0102
     - 0x25B0_B001
     - ``ID`` and IDCODE give the release
   * - 1.3
     - 0x5A0B_0102
     - 0x25B0_B001
     - the 1 GHz grade of release 1.2
   * - 1.4
     - 0x5A0B_0102
     - 0x25B0_B001
     - the 1 GHz grade with gated macro clocks
   * - 1.5
     - 0x5A0B_0102
     - 0x25B0_B001
     - release 1.2 with the allocate wait of section Snoop filter
   * - 1.6
     - 0x5A0B_0102
     - 0x25B0_B001
     - release 1.4 with the allocate wait of section Snoop filter

Release 1.3 is a second implementation of release 1.2 with ``clk_core`` at
1 GHz. The two grades read the same ``ID`` and IDCODE and differ only by their
part marking, so software and the tester must take the grade from the marking.
Release 1.4 is a low-power revision of release 1.3 with the same function,
clocks, pins and registers. It also reads the same ``ID`` and IDCODE, so the
three revisions are told apart by their marking alone. Releases 1.5 (900 MHz)
and 1.6 (1 GHz) replace releases 1.2 and 1.4 with the allocate wait of section
Snoop filter, and read the same ``ID`` and IDCODE too. In releases 1.0 to 1.4
the release pipeline releases nothing new while an allocate notice stands at
the head of the notice queue, whatever its line, clears are served ahead of
every notice, and a notice's credit is returned two cycles earlier.

.. list-table:: Counters
   :header-rows: 1

   * - n
     - counts
   * - 0
     - headers taken into a slot (duplicates and replays count in
       ``COUNT[10]`` and ``COUNT[9]`` only)
   * - 1
     - stores released
   * - 2
     - stores merged
   * - 3
     - stores passed
   * - 4
     - invalidations sent
   * - 5
     - acknowledges taken (expected ones)
   * - 6
     - notices served, ignored ones included
   * - 7
     - lookups that hit, merging stores included
   * - 8
     - cycles in which the head was ready but held for an egress credit or a
       table entry
   * - 9
     - replays dropped
   * - 10
     - duplicates dropped
   * - 11
     - commits (egress writes of table entries)

A slot is in use from its header until it is free again. An entry is in use from
allocation until its commit write leaves. ``CLEAR`` and ``FREEZE`` act in the
core domain within four core cycles of the write response, and written
together they act in the same core cycle. A clear in the same
core cycle as an event wins, and that event is not counted. An error in the same
cycle as a write of 1 to its ``ERROR`` bit stays set. Counters, high-water
marks and ``ERROR`` reset with the core domain. ``CONTROL`` resets with the AXI
domain. Nothing here changes how a store flows.

From release 1.1 a counter that reaches 0xFFFF_FFFF stops there: further events
leave it at 0xFFFF_FFFF, so a value read between two samples never looks small
after an overflow. ``COUNT[8]`` can reach the stop in under five seconds at
900 MHz. ``CLEAR``, ``FREEZE`` and a core reset act on a stopped counter as on
any other: a clear sets it to zero and it counts again from there, and a clear
in the same core cycle as an event still wins. A counter at 0xFFFF_FFFE reads
0xFFFF_FFFF after one event, and still 0xFFFF_FFFF after a second one (in
release 1.0 it read 0xFFFF_FFFF and then 0x0000_0000). No port, address,
register field or counter width changes between the two releases.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``tms``, ``tdi``
     - in
     - IEEE 1149.1 test mode select and data in, sampled on rising ``tck``
   * - ``tdo``
     - out
     - test data out, changes on falling ``tck``
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_mode``
     - in
     - scan test mode; bypasses reset synchronizers

In functional use ``scan_en`` and ``scan_mode`` are low. The TAP is IEEE 1149.1
with a 4-bit instruction register. Capture-IR loads ``0001``.

.. list-table:: TAP instructions
   :header-rows: 1

   * - code
     - name
     - data register
   * - ``0001``
     - ``IDCODE`` (after reset)
     - 32 bits, 0x25B0_B001 in release 1.2 (Identification by release)
   * - ``0010``
     - ``WIR_ACCESS``
     - 1500 wrapper instruction register, 3 bits
   * - ``0011``
     - ``WDR_ACCESS``
     - wrapper data register that the WIR selects: WBY (1 bit) or WBR
   * - ``0100``
     - ``MBIST_CTRL``
     - 2 bits: bit 0 run, bit 1 mask pass enable
   * - ``0101``
     - ``MBIST_STATUS``
     - 16 bits, read only: bit 0 done, bit 1 fail, ``[15:2]`` fail of
       macros 0 to 13
   * - ``1111`` and all others
     - ``BYPASS``
     - 1 bit

The IDCODE holds the version in ``[31:28]`` (1 in releases 1.0 and 1.1, 2
from release 1.2), the part number 0x5B0B in ``[27:12]``, the manufacturer
code 0x000 in ``[11:1]`` and 1 in bit 0. Only the version changes between
releases.

Data registers shift from ``tdi`` toward ``tdo``, least significant bit first
out. Update-DR writes ``WIR_ACCESS`` and ``MBIST_CTRL``.

.. list-table:: Wrapper instructions
   :header-rows: 1

   * - code
     - name
     - boundary cells
   * - ``000``
     - ``WS_BYPASS`` (after TAP reset)
     - functional; WDR is WBY
   * - ``001``
     - ``WS_EXTEST``
     - hold, except one clock for each Shift-DR or Capture-DR cycle of
       ``WDR_ACCESS``; WDR is the WBR
   * - ``010``
     - ``WP_EXTEST``
     - output cells launch from scan (scan enable ``scan_en | scan_mode``);
       WDR is WBY
   * - ``011``
     - ``WP_INTEST``
     - input cells launch from scan (scan enable ``scan_en | scan_mode``);
       WDR is WBY
   * - ``100`` to ``111``
     - unused
     - as ``WS_BYPASS``

The WBR is the boundary register of every ingress, egress and device port,
in this order from ``tdi``: ``ing_valid``, ``ing_data[0]`` to ``[255]``,
``ing_ready``, the device inputs, the device outputs, ``egr_credit``,
``egr_valid``, ``egr_addr``, ``egr_be``, ``egr_data``, ``egr_active``. It
shifts on ``clk_core``, one shift for each ``tck`` cycle in Shift-DR, so
``clk_core`` must run at nine times ``tck`` or more in serial access.

A scan test shifts through every core and AXI flop, so the outputs carry no
function while ``scan_mode`` is high, and the core and AXI domains must be reset
before functional use afterwards.

With ``scan_mode`` high the WBR is cut into four scan segments, each headed by a
scan input: ``scan_in[0]`` the ingress cells, ``scan_in[1]`` the device cells,
``scan_in[2]`` the egress cells from ``egr_credit`` to ``egr_data[203]`` and
``scan_in[3]`` the remaining egress cells. Core flops follow each segment
before ``scan_out[0]`` to ``[3]``. The chain lists of the hand-off give the
order. Each
Shift-DR or Capture-DR step reaches the cells through a two-stage synchronizer
and an edge detector, up to four ``clk_core`` cycles after the rising ``tck``
edge, and ``tdo`` samples the last cell half a ``tck`` period after that edge.
The core domain must be held in reset (``rst_core_n`` low) during a
``WS_EXTEST`` access, because the core would otherwise take the shifted
boundary values as inputs. The four ready and credit outputs then read low at
the pins. In ``WS_EXTEST`` Capture-DR the ``egr_addr``, ``egr_be`` and ``egr_data``
cells hold their value, because their clock is gated by the load enable of the
egress register. The ``egr_valid`` and ``egr_active`` cells capture the core's
values, which are low while the core is in reset. ``trst_n`` must
be asserted at every power-up, at least four ``clk_core`` cycles before the
first core reset ends, also where the TAP is never used. The WIR has no other
reset at power-up, and a WIR that powers up holding ``WS_EXTEST`` closes the
boundary-cell clock, which keeps every port dead after the core and AXI
resets.

Memory BIST runs March C- on all 14 macros in parallel on ``clk_core``, and a
second pass with alternating write-mask bits on the ten 1R1W macros when bit 1
of ``MBIST_CTRL`` is set. A run starts when bit 0 changes from 0 to 1, and
writing it as 0 stops the run and hands the macros back to the function. A run
bit left at 1 across a core reset does not start a new run. The macros stay
with the BIST from the start until bit 0 is written 0, also after ``done``.
The status bits cross into ``tck`` through a synchronizer, so bits of one read
can be one ``tck`` cycle apart: read ``MBIST_STATUS`` again after ``done`` is
first seen. ``done`` rises when the run ends and ``fail`` is the OR of the macro
flags. The block must be idle, and a core reset must follow a run, because the
run overwrites the slots and the filter. Macro numbers: 0 to 7 payload, 8 and 9
header, 10 to 13 filter banks 0 to 3.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - inside the block
     - what the neighbours must do
   * - core
     - every stored, pending and in-flight store is dropped; counters and the
       error status clear; the filter clears; ``ing_ready``,
       ``dev_ack_ready``, ``dev_ntc_credit`` and ``egr_active`` fall as the
       reset asserts and stay low until the clear ends; egress and
       invalidation credits restart at zero; AXI reads complete with OKAY and
       return 0 from every core-domain register
     - the link layer restarts its sequence numbers at 0; the device drops
       its cache and unsent acknowledges and grants credits only after
       ``dev_ack_ready`` rises; the fabric discards its credit state and
       returns its full depth after ``egr_active`` rises
   * - AXI
     - the slave and ``CONTROL`` reset; an outstanding access is lost
     - the master restarts its access; traffic goes on
   * - TAP
     - ``IDCODE`` and ``WS_BYPASS`` are selected; a running BIST stops
     - a core reset must follow a stopped BIST
