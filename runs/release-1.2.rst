release-1.2: make signoff in a fresh clone, three releases
==========================================================

Release 1.2 is commit 3431799. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` ran at the default 8 threads and
``-j 8``: release 1.0 from its RTL to GDS with its whole sign-off, netlist runs
and launch-on-capture on its layout's delays at SS and FF; then release 1.1,
the functional ECO on release 1.0's final database, with the same; then
release 1.2, the metal-only ECO on release 1.1's final database, with the
same, the paths through its changed logic and the mask comparison; then the
hand-off views and the tester's files of all three. ``signoff run
signoff/srob_metal.toml --release`` then ran on the same build, with its own
output folder, while the netlist runs of release 1.2 and the hand-off were
still going. ``make signoff`` took 212 minutes and ended with exit 0, and
the release run passed with ``signoff/pending`` empty. Two CI dry runs and a
hand-off run of the working tree shared the machine for part of that time.

The three layouts are deterministic. The final DEFs of releases 1.0
(``daf6f8a4...``) and 1.1 (``65a9889f...``) keep their checksums, and that of
release 1.2 (``d36205f3...``) equals the one of run metal-route-1 in the
working tree, which the README picture shows.

Sign-off of release 1.2
-----------------------

Releases 1.0 and 1.1 gave the verdicts of release-1.0 and release-1.1::

    SIGNOFF PASS srob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srob-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2, ``signoff/srob_metal.toml``::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        105 of 105 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        12 of 12 items passed
    PASS  record       20 of 20 items passed
    figures: synth_cells=23723 cell_area_um2=4435.9 wire_length_um=2.8314e+05 power_mw=108.89
      setup_slack_ns=0.15829 hold_slack_ns=0.012874 die_area_um2=20120 die_aspect_ratio=1.4
    SIGNOFF PASS srob-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run::

    SIGNOFF PASS srob-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check compared the layout with release 1.1's final DEF and kept
ports, pins, pin order, outline, clock tree, placement and base layers, with no
exception. ``release-1.2-paths.txt`` gives the worst setup and hold path of
each mode, written by ``scripts/signoff_paths.py`` from this run's reports. The
worst setup path is release 1.1's, ``u_pending_table.valid[15]`` to a device
port wrapper cell at +158.3 ps, and hold is set by the same scan shift path,
+12.9 ps at FF.

Goals of release 1.2
--------------------

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - release-1.2
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 17
     - 17
   * - setup slack
     - at least +158.288 ps
     - +158.288 ps
   * - hold slack
     - at least +12.873 ps
     - +12.874 ps

Netlist runs
------------

The runs passed on all three final netlists. On release 1.2 (``build/metal``),
with the ``ID``, IDCODE and SVF set of release 1.2 and the patched RTL as the
reference of launch-on-capture::

    scan shift: 16 chains of 5984 flops passed both flushes
    xprop: 12 control outputs known in all 2104 samples after reset
    memory BIST: all 14 macros passed March C- and the write-mask pass
    SVF replay passed: 566 tdo bits compared
    SVF replay passed: 3178 tdo bits compared
    launch on capture: 2 modes, 32 patterns, 191488 flop bits and 45248 output bits compared, all equal
    PASS utilization: 54.7% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 1316 of 28992 cells are SLVT (4.5%), limit 35%
    layout figures: all targets met

Launch-on-capture also passed on the release 1.2 layout's SDF at SS and at FF
(all equal), as it did on releases 1.0 and 1.1, whose runs printed the lines of
release-1.0 and release-1.1.

Paths and masks
---------------

``make metal-paths`` wrote the same table as run metal-paths-1 (``largest
loss: 186.2 ps``, on a TAP path with 9.3 ns left), and ``make masks`` the same
layer list as run masks-3::

    changed layers: 12 of 42
    base layers unchanged

``make masks-bad`` moved ``spare_slot_table_0_mux_0`` by one site in a copy of
the release 1.2 GDS, and the comparison failed on 16 base layers::

    masks-bad: the moved cell fails the check on a base layer

Hand-off
--------

The hand-off of all three releases read back (``PASS views``, ``netlist``,
``lef``, ``gds``, ``models`` and ``sdc`` of all five modes). The abstract, pin
order and chain list of release 1.2 are the same files as release 1.1's, and
its ``test/idcode.svf`` expects ``TDO (25B0B001)``. The netlist read-back gave
the figure of release 1.1::

    netlist: worst setup slack 118.0 ps at SS with the hand-off SDC and SPEF

Release 1.1's hand-off called the hand-off target again in its own folder,
which also ran release 1.2's, so release 1.2's views were written and read
back twice, with the same lines. A later commit keeps that call from repeating
release 1.2's.

Not run
-------

- The release 1.2 bench, its failure on release 1.1 and its mutants are not
  part of ``make signoff``; CI runs them on every change (runs metal-bench-1
  and ci-dry-8).
- The picture is not drawn by ``make signoff``; ``make placement-image-1.2``
  drew it from the same DEF (run picture-1.2).
