procedures-1 and procedures-2: the ID and IDCODE of each release
=================================================================

Release 1.2 reads 0x5A0B_0102 at ``ID`` and 0x25B0_B001 as IDCODE, where
releases 1.0 and 1.1 read 0x5A0B_0100 and 0x15B0_B001. The netlist runs had
the old values written into the X bench and into the SVF files, and the
interface note now gives the IDCODE of each release in the table
Identification by release. With the new note, the generator of the SVF
files as committed in 030c160 took 0x25B0_B001 from the TAP instructions row
and stopped on ``rtl/``, so ``procedures-check`` and every TAP and BIST run
behind it failed for releases 1.0 and 1.1::

    tap_procedures: IDCODE: RTL 15B0B001, interface note 25B0B001

The generator now takes the release and the RTL folder as options and reads
the IDCODE of that release from the table. The netlist runs take the release,
the RTL folder, the SVF folder, the ``ID`` and the IDCODE from make variables,
whose defaults are those of releases 1.0 and 1.1, and the X bench takes the
two values as plusargs and stops without them. The release 1.2 set was written
by the generator into ``procedures/release-1.2/``. It differs from
``procedures/`` in the two IDCODE reads of ``idcode.svf`` only, and
``procedures/`` did not change.

All runs were zero-delay, from the working tree after commit 030c160, in
``build/tests_metal_procedures``. The release 1.2 sources were patched there by
``make metal-sources``. procedures-1 ran on the final netlist of release 1.1
(``build/eco/final/srob.v`` and its chain list). The final netlist of release
1.2 does not exist yet, so procedures-2 ran on a copy of its synthesized
netlist (sha256 ``715cf830...``). That synthesis read ``srob_csr.sv`` and
``srob_tap.sv`` with the same checksums as our patched copy.

.. list-table::
   :header-rows: 1

   * - netlist
     - values
     - before
     - after
   * - release 1.1, final
     - release 1.2
     - could not be selected
     - ``xprop`` and ``tap-netlist`` fail, as they must
   * - release 1.1, final
     - default
     - ``procedures-check`` fails on the new note
     - every run listed below passes, and the bad inputs fail
   * - release 1.2, synthesized
     - release 1.2
     - could not be selected
     - ``xprop``, ``tap-netlist``, ``ws-extest-netlist``, ``bist-netlist``
       and ``procedures-check`` pass, and their bad inputs but BIST's fail

The release 1.1 netlist with the release 1.2 values::

    X MISS ID read after the power-up reset returned 5a0b0100 with response 00, expected 5a0b0102
    X MISS IDCODE after the power-up reset read 15b0b001, expected 25b0b001
    FATAL: tests/netlist/xprop_tb.sv:189: xprop: 5 misses, 0 unknown control outputs in 2104 samples
    SVF MISS idcode.svf line 12 bit 28: tdo 1, expected 0
    SVF MISS idcode.svf line 12 bit 29: tdo 0, expected 1
    FATAL: tests/netlist/ws_extest_tb.sv:214: SVF replay: 4 tdo misses, 0 pin misses

The other three ``X MISS`` lines are the same reads after the AXI and TAP
resets alone.

.. list-table:: Times on 4 simulator threads
   :header-rows: 1

   * - target
     - procedures-1, defaults
     - procedures-1, release 1.2 values
     - procedures-2
   * - ``xprop``
     - 2.4 s, pass
     - 2.4 s, fails
     - 2.2 s, pass
   * - ``tap-netlist``
     - 5.0 s, pass
     - 5.6 s, fails
     - 4.4 s, pass
   * - ``ws-extest-netlist``
     - 11.5 s, pass
     - not run
     - 6.8 s, pass
   * - ``bist-netlist``
     - 3.2 s, pass
     - not run
     - 3.0 s, pass
   * - ``procedures-check``, ``-bad``
     - 0.6 s, 2.2 s
     - not run
     - 0.7 s, 2.4 s
   * - ``test-procedures``, ``-bad``
     - 1.1 s, 0.6 s
     - not run
     - not run (no chain list)
   * - ``xprop-bad``
     - 4.9 s
     - not run
     - 4.2 s
   * - ``tap-netlist-bad``
     - 2.1 s
     - not run
     - 2.2 s
   * - ``ws-extest-netlist-bad``
     - 16.6 s
     - not run
     - 19.0 s

Without ``+idcode=`` the X bench stopped at once (``xprop: give the expected
values as +id= and +idcode=``). ``make procedures-check-all`` compared both
sets with the generator in 2.2 s. It failed, as it must, when the release 1.2
folder was given with release 1.0 and ``rtl/`` (``procedures/release-1.2
differs from what the generator writes now``). With the release 1.2 values,
the bad note gives ``IDCODE: RTL 25B0B001, interface note 25B0B003 (release
1.2)``, and ``xprop-bad`` sees ``ID read after the power-up reset returned
5a0b0002``.

Not run: ``scan-shift``, ``loc-netlist``, ``layout-figures`` and
``bist-netlist-bad`` in either run, and ``test-procedures`` on release 1.2,
whose synthesized netlist has no chain list. The release 1.2 values have not
met a release 1.2 layout. ``procedures-check-all`` is not yet part of
``make test``.
