Stockerau-ROB test procedures
=============================

The tester reaches ``srob`` through the 16 scan chains, shifted with
``scan_mode`` and ``scan_en`` high, and through the IEEE 1149.1 TAP, which
reads the IDCODE, loads the IEEE 1500 wrapper instruction, shifts the wrapper
boundary register (WBR) and runs the memory BIST. We deliver the
scan procedure as a STIL file and the TAP procedures as SVF files.

Both are generated. ``scripts/tap_procedures.py`` writes the SVF files from
the RTL constants of one release (instruction codes, register lengths, IDCODE,
the boundary cells in chain order, the BIST element table and the macro
numbering) and stops if any of them disagrees with the Stockerau-ROB interface
note. The IDCODE is compared with the note's table Identification by release
(section Configuration) for the release named, the rest with section Test
access. The SVF set of each release is committed in the folder that the table
IDCODE by release gives, and ``make procedures-check`` regenerates one set from
the RTL of its release and fails if the committed set differs. The STIL file is
written at build time from the chain list of the layout, so it follows the
layout when the chains are stitched again.

Every figure below comes from runs on the final netlist of the final layout
(release 1.0, commit ``2450ba9``). The passing runs are the netlist checks of
run release-1.0 and ``make test-procedures`` on the same layout in the
hand-off run of the Stockerau-ROB integration note (run handoff-final). The
bad inputs were run on the same netlist from a scratch folder (run
procedures-bad-1), and so was the probe of the BIST wait (run bist-wait-1).
The runs of release 1.1 and the release 1.2 set are in section Releases.

Scan
----

The chains, their order and their cells are in the chain list of the hand-off
(``scan_chains.txt``). Each chain starts with a line
``chain N scan_in[N] scan_out[N] length L`` and lists its flops one instance a
line from ``scan_in`` to ``scan_out``. A lockup latch is listed where a chain
crosses from one clock to the other, marked with the clock of the flop ahead
of it, as in ``(lockup latch on clk_axi)``, and holds no bit. On the final
layout chain 4 holds the only one, ``scan_lockup_4_0``, between its 74
``clk_axi`` flops and its 300 ``clk_core`` flops. ``srob_scan.stil`` gives
each chain's length, ports and clocks, and the procedures below.

.. list-table:: Scan setup (``test_setup``)
   :header-rows: 1

   * - pin
     - value
     - reason
   * - ``scan_mode``
     - 1
     - cuts the WBR into four segments and bypasses the reset synchronizers
   * - ``tck``
     - 0, stopped
     - the TAP holds its state
   * - ``trst_n``
     - 0
     - keeps the WIR in ``WS_BYPASS`` for the internal scan test
   * - ``tms``, ``tdi``
     - 1, 0
     - static
   * - ``rst_core_n``, ``rst_axi_n``
     - 1
     - held inactive, so that the flops shift and capture
   * - ``scan_en``
     - 0
     - raised by each load and unload

Shift (``load_unload``) runs at 100 MHz with ``scan_en`` high. ``clk_core`` and
``clk_axi`` pulse together in every 10 ns cycle and rise at 5 ns. Scan inputs
change at 0 ns and scan outputs are strobed at 4 ns.

Capture is launch-on-capture. One 10 ns cycle with both clocks stopped takes
``scan_en`` low. Then ``clk_core`` gives two pulses 1.111 ns apart (rising at
0.556 ns of two at-speed frames), which launch and capture. ``clk_axi`` stays
low in the capture, so this procedure tests no AXI path at speed. One more
stopped cycle follows before the next load raises ``scan_en``.

For the wrapper-parallel modes the WIR is loaded first with
``wir_wp_intest.svf`` or ``wir_wp_extest.svf``. ``tck`` is then stopped with
``trst_n`` held high, because a low ``trst_n`` would put the WIR back to
``WS_BYPASS``.

.. list-table:: Chains of the final layout (``make scan-shift``, run release-1.0)
   :header-rows: 1

   * - chain
     - head of the chain
     - length
     - inverting
   * - 0
     - ingress cells (258), then core flops
     - 374
     - yes
   * - 1
     - device cells (96), then core flops
     - 374
     - yes
   * - 2
     - egress cells ``egr_credit`` to ``egr_data[203]`` (310), then core flops
     - 374
     - yes
   * - 3
     - ``egr_data[204]`` to ``egr_active`` (309), then core flops
     - 374
     - no
   * - 4
     - ``clk_axi`` flops of ``u_csr`` (74), lockup latch, then core flops
     - 374
     - no
   * - 5 to 15
     - core flops
     - 374 each
     - no

The scan-shift run measured every length from the first known bit at
``scan_out`` and matched the chain list (5,984 flops, 780 bits checked a
chain). The inversion is the chain's, from ``scan_in`` to ``scan_out``. The
STIL file gives no inversion of single cells, so an ATPG tool traces those in
the netlist. ``make test-procedures`` also checks that chains 0 to 3 start
with the WBR cells in boundary register order.

TAP
---

.. list-table:: TAP instructions (4-bit IR, Capture-IR loads ``0001``)
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - ``0001``
     - ``IDCODE`` (after reset)
     - IDCODE of the release (section Releases)
     - 32
   * - ``0010``
     - ``WIR_ACCESS``
     - WIR
     - 3
   * - ``0011``
     - ``WDR_ACCESS``
     - WBY, or the WBR in ``WS_EXTEST``
     - 1 or 973
   * - ``0100``
     - ``MBIST_CTRL``
     - run (bit 0), mask pass enable (bit 1)
     - 2
   * - ``0101``
     - ``MBIST_STATUS``
     - done, fail, macro flags
     - 16
   * - ``1111``, all others
     - ``BYPASS``
     - bypass flop
     - 1

Every procedure starts with ``TRST ON``, ``TRST OFF`` and ``STATE RESET``
(five ``tck`` with ``tms`` high), then goes to Run-Test/Idle. ``tck`` runs at
50 MHz (``FREQUENCY 5.0E+07 HZ``). Every SIR checks the Capture-IR value
``0001``.

* ``idcode.svf`` reads the IDCODE after the reset and again after loading
  ``0001``.
* ``bypass.svf`` loads ``1111`` and each of the ten unused codes and shifts a
  33-bit pattern. The first bit out is the captured 0, and the pattern
  follows one bit late.

Wrapper instructions
~~~~~~~~~~~~~~~~~~~~

Each ``wir_*.svf`` file loads ``WIR_ACCESS`` and shifts the 3-bit code twice.
The first scan reads ``000`` (``WS_BYPASS`` after the reset), the second reads
the code back after Update-DR. The file then loads ``WDR_ACCESS`` and checks the
data register that the code selects. It ends in Run-Test/Idle with the WIR
holding the code.

.. list-table::
   :header-rows: 1

   * - file
     - WIR
     - instruction
     - data register check
   * - ``wir_ws_bypass.svf``
     - ``000``
     - ``WS_BYPASS``
     - WBY, a 9-bit pattern one bit late
   * - ``wir_ws_extest.svf``
     - ``001``
     - ``WS_EXTEST``
     - WBR, 8 bits out after 973 shifts (``rst_core_n`` low)
   * - ``wir_wp_extest.svf``
     - ``010``
     - ``WP_EXTEST``
     - WBY
   * - ``wir_wp_intest.svf``
     - ``011``
     - ``WP_INTEST``
     - WBY

WS_EXTEST serial access
~~~~~~~~~~~~~~~~~~~~~~~

``ws_extest.svf`` loads ``WS_EXTEST``, selects ``WDR_ACCESS`` and makes three
scans of the WBR, which are DR scans 2 to 4 of the file (the WIR load is DR
scan 1). ``rst_core_n`` must be held low and ``clk_core`` must run at
900 MHz for the whole file. The cells have no update stage, so the output pins
follow the shifted bits and show the scan's pattern once it ends. Position 0 is
``ing_valid``, the cell next to ``tdi``. TDI bit ``i`` of a 973-bit scan ends
in cell ``972 - i``, and TDO bit ``i`` is the capture of cell ``972 - i``.

#. The input pins alternate from 0 at position 0. Pattern P goes in. The line
   cells still hold their unknown power-up value, so their capture is masked.
#. Each input pin is the complement of what scan 1 left in its cell. The
   complement of P goes in.
#. Each input pin is again the complement of its cell. This scan is 1,946 bits
   long. Its first 973 bits out are the capture. The flush pattern F goes in
   first and comes out as bits 973 to 1,945, having passed every cell, and P is
   left in the register.

P and F are the output streams of a 16-bit Galois LFSR with taps ``0xB400``,
from seed ``0xACE1`` for P and ``0x1D2C`` for F. Each step outputs bit 0 of the
state, shifts the state right and, if that bit was 1, XORs in the taps. The
first output is TDI bit 0. ``ws_extest_pins.txt`` lists every cell with its
pin, direction and capture rule, and the input pins to drive before each scan
and the output pins expected after it. The bench drives and checks the pins
from this file, and the generator writes it together with the SVF.

.. list-table:: Capture in WS_EXTEST with the core in reset
   :header-rows: 1

   * - cells
     - captured value
   * - every input cell
     - its pin
   * - ``egr_addr``, ``egr_be``, ``egr_data``
     - own value, because the gate of the egress line clock stays shut
   * - ``ing_ready``, ``dev_inv_valid``, ``dev_inv_tag``, ``dev_ack_ready``,
       ``dev_ntc_credit``, ``egr_valid``, ``egr_active``
     - 0
   * - ``dev_inv_addr``
     - unknown, masked: the pending-table line behind it has no reset

Over the second and third scans every input cell captures a 0 and a 1 and
every line cell holds both values. The output pins show P, then the complement
of P, then P. ``ing_ready``,
``dev_ack_ready``, ``dev_ntc_credit`` and ``egr_active`` read 0 at the pins
while ``rst_core_n`` is low, so their cells are seen only at ``tdo``.

Memory BIST
-----------

``mbist.svf`` needs the core out of reset and idle (``egr_active`` high) with
``clk_core`` at 900 MHz, and a core reset must follow it.

#. ``MBIST_CTRL`` is written with ``11``, run and mask pass. It reads ``00``
   before.
#. ``MBIST_STATUS`` is selected and ``RUNTEST 287 TCK`` waits for the run.
#. The first status read checks ``done`` only.
#. The second read checks all 16 bits: ``done`` 1, ``fail`` 0, and 0 for every
   macro flag. Bit ``2 + n`` is macro ``n`` (0 to 7 payload, 8 and 9 header,
   10 to 13 filter banks 0 to 3), and the SVF comments name each instance.
#. ``MBIST_CTRL`` is written with ``00``, which hands the macros back, and
   reads ``11``.

Every address takes two core cycles. March C- is six elements over 256 words
(3,072 cycles), and the mask pass seven elements over the 128 words of the
1R1W macros (1,792 cycles), 4,864 in all. About 8 cycles of synchronizers and
drain come on top. That is 271 ``tck`` cycles at 50 MHz, and the file waits 16
more. In a probe of ``bist-netlist`` on the final netlist with the wait edited
to each of 250 to 275 ``tck`` (run bist-wait-1), the first read failed on
``done`` up to a wait of 259 ``tck`` and passed from 260, so the wait of 287
holds 27 ``tck`` of margin.

Delivered files
---------------

``make test-procedures`` writes these into ``TEST_PROCEDURES_DIR``
(``$(FLOW_DIR)/handoff/test/`` unless given), beside the hand-off's chain
list. The SVF files are those of the release selected (section Releases).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``srob_scan.stil``
     - signals, shift and at-speed timing, chains, ``test_setup``,
       ``load_unload`` and ``capture``
   * - ``idcode.svf``, ``bypass.svf``
     - IDCODE and BYPASS
   * - ``wir_ws_bypass.svf``, ``wir_ws_extest.svf``, ``wir_wp_extest.svf``,
       ``wir_wp_intest.svf``
     - WIR load and data register check of each wrapper instruction
   * - ``ws_extest.svf``, ``ws_extest_pins.txt``
     - WS_EXTEST access and the pins it drives and expects
   * - ``mbist.svf``
     - memory BIST with the status check

Checks of the procedures
------------------------

The netlist benches replay the committed SVF files. ``scripts/svf_vectors.py``
turns an SVF file into one ``tck`` cycle a line at build time, and the bench
drives ``trst_n``, ``tms`` and ``tdi`` on falling ``tck`` and compares ``tdo``
under MASK at the rising edge. A miss names the file, line and bit
(``SVF MISS ws_extest.svf line 60 bit 688, WBR cell 284 dev_ntc_addr[17],
capture pin``).

.. list-table:: Runs on the final netlist (zero delay, runs release-1.0, handoff-final and procedures-bad-1)
   :header-rows: 1

   * - target
     - result
     - bad input that failed as required
   * - ``procedures-check``
     - generated files equal to ``procedures/``
     - an interface note with IDCODE 0x15B0_B003 (bit 1 of the release's
       IDCODE set), and a copy of ``ws_extest.svf`` with one TDO bit changed
   * - ``tap-netlist``
     - 1,832 ``tck``, 566 ``tdo`` bits, no miss
     - ``idcode.svf`` expecting bit 1 set
   * - ``ws-extest-netlist``
     - 4,019 ``tck``, 3,178 ``tdo`` bits (3,156 in the WBR scans, 736
       masked), 1,998 output pin values after Update-DR and 1,998 again before
       the next scan, no miss, about 10 s on one thread
     - ``dev_ntc_addr[17]`` capture input held at 0 (one miss, bit 688), and
       the ``egr_data[300]`` cell held at 0 (first failing pin
       ``egr_data[300]``)
   * - ``bist-netlist``
     - 381 ``tck``, 33 ``tdo`` bits, all 14 macros pass
     - a stuck bit in ``u_payload_ram_5`` (bit 7 of the second read) and in
       ``u_filter_ram_2`` (bit 14), each the only macro flagged
   * - ``test-procedures``
     - STIL of 16 chains of 374, wrapper chains in WBR order
     - a chain list with one flop too many in chain 5

Releases
--------

Release 1.2 raises the version field of the IDCODE from 1 to 2 and changes
nothing else that the TAP reaches, so the SVF sets of the releases differ in
``idcode.svf`` only. No other file reads the IDCODE (``ws_extest.svf`` loads
the instruction at its end without a scan). The tester must replay the set of
the part's release.

.. list-table:: IDCODE by release (``make procedures-check-all``, runs procedures-1, release-1.3 and release-1.4)
   :header-rows: 1

   * - release
     - IDCODE
     - SVF set
     - RTL that the generator reads
   * - 1.0
     - 0x15B0_B001
     - ``procedures/``
     - ``rtl/``
   * - 1.1
     - 0x15B0_B001
     - ``procedures/``
     - ``rtl/``, since the ECO changes only the counters
   * - 1.2
     - 0x25B0_B001
     - ``procedures/release-1.2/``
     - the patched copy that ``make metal-sources`` writes
       (``build/metal/src/rtl``)
   * - 1.3 (1 GHz grade)
     - 0x25B0_B001
     - ``procedures/release-1.3/``, at a 1.000 ns core period
     - the same patched copy as release 1.2
   * - 1.4 (low-power 1 GHz grade)
     - 0x25B0_B001
     - ``procedures/release-1.3/``, which the generator writes unchanged for
       release 1.4
     - release 1.4's patched copy (``build/lp/src/rtl``)

A release 1.0 part and a release 1.1 part give the same IDCODE, so the tester
cannot tell them apart through the TAP, and neither can it tell the two grades
of release 1.2 or the revisions of the 1 GHz grade apart. Releases 1.3 and 1.4
replay the same set. The tester must take the grade from the part marking and
replay the set of that grade, since the BIST wait and the at-speed frames
follow the core period.

The netlist runs, their bad inputs and ``make test-procedures`` take the
release's values from these make variables. The defaults serve releases 1.0
and 1.1, and ``make procedures-check-all`` checks every committed set with its
own release and RTL. ``xprop`` reads ``ID`` and the IDCODE after every reset
and compares them with ``ID_VALUE`` and ``IDCODE_VALUE``.

.. list-table::
   :header-rows: 1

   * - variable
     - releases 1.0 and 1.1 (default)
     - release 1.2
   * - ``PROCEDURES_RELEASE``
     - 1.0
     - 1.2
   * - ``PROCEDURES_RTL``
     - ``rtl``
     - ``build/metal/src/rtl``
   * - ``PROCEDURES_DIR``
     - ``procedures``
     - ``procedures/release-1.2``
   * - ``ID_VALUE``
     - ``5A0B0100``
     - ``5A0B0102``
   * - ``IDCODE_VALUE``
     - ``15B0B001``
     - ``25B0B001``

The bad inputs follow the values given. ``procedures-check-bad`` sets bit 1 of
the release's IDCODE in a copy of the interface note, ``tap-netlist-bad`` in a
copy of the release's ``idcode.svf``, and ``xprop-bad`` expects the ``ID`` with
bit 8 cleared by its stuck read data bit.

The clock periods come from make as well, in ns: ``CORE_PERIOD_NS`` (1.111),
``AXI_PERIOD_NS`` (2.222, twice the core period), ``TCK_PERIOD_NS`` (20) and
``SHIFT_PERIOD_NS`` (10). The netlist benches have no periods of their own and
stop where one is missing (``make bench-periods-bad``). The generator writes
the BIST wait and the STIL at-speed frames for ``PROCEDURES_PERIOD_NS``, which
follows ``CORE_PERIOD_NS``. Release 1.3, the 1 GHz grade, has the RTL, ``ID``
and IDCODE of release 1.2 and runs with ``CORE_PERIOD_NS=1.0
AXI_PERIOD_NS=2.0``: its set ``procedures/release-1.3/`` waits 260 ``tck`` for
the BIST instead of 287 and differs from release 1.2's in nothing else but the
clock named in the comments. The generator reads release 1.3's own row of the
interface note, which gives release 1.2's values (``PROCEDURES_NOTE_RELEASE``
can name another row for a grade without one).
``make loc-netlist-period-bad``, given a layout's netlist, DEF and SPEF, shows
on its delays that the launch-on-capture run captures one core period after the
launch: with the path into ``u_release.r4_be[17]`` stretched to between 1.000
and 1.111 ns, the run fails on that flop alone at 1.000 ns and passes at 1.111
ns (run loc-period-bad-1, on release 1.2's layout).

.. list-table:: Runs with the values of each release (runs procedures-1 and procedures-2)
   :header-rows: 1

   * - netlist
     - values of
     - result
   * - release 1.1, final
     - release 1.0 and 1.1
     - ``xprop``, ``tap-netlist``, ``ws-extest-netlist``, ``bist-netlist``,
       ``procedures-check`` and ``test-procedures`` pass. The bad inputs of
       ``xprop``, ``tap-netlist``, ``ws-extest-netlist``, ``procedures-check``
       and ``test-procedures`` fail as in the table above
   * - release 1.1, final
     - release 1.2
     - ``xprop`` fails (``ID`` read 5a0b0100, expected 5a0b0102, and IDCODE
       15b0b001, expected 25b0b001) and ``tap-netlist`` fails on bits 28 and
       29 of both IDCODE reads of ``idcode.svf``, as they must
   * - release 1.2, synthesized
     - release 1.2
     - ``xprop``, ``tap-netlist``, ``ws-extest-netlist``, ``bist-netlist``
       and ``procedures-check`` pass. The bad inputs of the first three and of
       ``procedures-check`` fail with the release 1.2 values (``ID`` read
       5a0b0002, IDCODE 0x25B0_B003 in the note, bit 1 of ``idcode.svf``)

Limits
------

* The capture of the 40 ``dev_inv_addr`` cells is masked in all three scans
  (120 bits). Their shift path and their pins are checked.
* ``egr_valid`` and ``egr_active`` capture 0 in ``WS_EXTEST`` Capture-DR. Only
  the line cells (``egr_addr``, ``egr_be``, ``egr_data``) hold their value.
* The runs are zero-delay, so the 900 MHz BIST and the serial access timing rest
  on static timing.
* No STIL reader and no SVF player other than ours has read these files, and
  no tester has run them.
* The release 1.2 set has been replayed on the synthesized netlist of release
  1.2 only. Its final netlist does not exist yet, and the release 1.2 runs on
  it are still to be made.
* ``ws_extest.svf`` checks the block from its own pins. An interconnect test
  with the neighbours of a top needs their procedures too.
* The scan procedure has not been simulated. The launch-on-capture netlist
  runs are separate.
