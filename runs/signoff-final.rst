signoff-final: whole sign-off on the frozen design
==================================================

signoff-full-3 ran the whole sign-off on outline-2 (the layout of commit
3d8f066, with the serial shift blocked in scan mode) and failed one item:

::

    FAIL  crossings    18 of 19 items passed
          fail qualified/u_wrapper_control.wsi_hold: in mode capture, u_ingress.u_wbr_ing_valid.u_cell
          takes u_wrapper_control.wsi_hold with no select, enable or clock gate that follows from a
          listed synchroniser out of tck
    SIGNOFF FAIL srob (not signed off): 27 passed; failed: crossings

With ``scan_mode`` high the serial shift no longer qualifies the held ``tdi``
bit, so the crossing lost its enable in the scan modes. ``tck`` is stopped
during a scan test, so the configuration now takes that bit as static in
``shift`` and ``capture`` (commit 95e64a8), with the qualified scheme kept for
the other modes. The layout did not change. The whole sign-off was then run
again on the same layout, with ``--record`` (``runs/signoff.csv``), in 27
minutes at ``-j 10``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  placement    4 of 4 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  crossings    20 of 20 items passed, 271 s
    PASS  lvs          7 of 7 items passed, 290 s
    PASS  macros       11 of 11 items passed, 623 s
    PASS  parasitics   3 of 3 items passed, 695 s
    PASS  electrical   31 of 31 items passed, 697 s
    PASS  slack        105 of 105 items passed, 699 s
    PASS  corners      20 of 20 items passed, 699 s
    PASS  coverage     3 of 3 items passed, 748 s
    PASS  power        5 of 5 items passed, 805 s
    PASS  bench        17 of 17 items passed, 833 s
    PASS  rtl          6 of 6 items passed, 903 s
    PASS  routing      6 of 6 items passed, 925 s
    PASS  gatesim      24 of 24 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1201 s
    PASS  exceptions   3 of 3 items passed, 1490 s
    PASS  clocks       55 of 55 items passed, 1490 s
    PASS  constrained  40 of 40 items passed, 1490 s
    PASS  sdc          49 of 49 items passed, 1494 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst of all modes and corners (ps)
     - +86.9
     - 0
   * - hold slack, worst of all modes and corners (ps)
     - +9.5
     - 0
   * - port-register skew (ps)
     - 19.2
     - 55
   * - clock slew at TT (ps)
     - 33.6
     - 60
   * - clock latency at SS (ps)
     - 216
     - n/a
   * - static drop, VDD (at the workload's power, 108.7 mW)
     - 1.58% (11.1 mV)
     - 2.4%
   * - utilization, whole core (sign-off's count)
     - 51.5%
     - n/a
   * - placed cells
     - 27,719
     - n/a
   * - router and deck DRC
     - 0 and 0
     - 0
   * - wire length (um) and vias
     - 275,043 and 304,177
     - n/a
   * - coverage, lines and branches
     - 99.7% and 97.6%
     - 90%
   * - mutants, all and control
     - 28 of 30 and 20 of 20
     - 26 and 14

On the same final netlist the project's own runs passed (``make
netlist-checks`` with the final netlist, chain list, DEF and SPEF):

::

    scan shift: 16 chains of 5984 flops passed both flushes
    memory BIST: all 14 macros passed March C- and the write-mask pass
    PASS utilization: 54.0% of 18577.5 um2 (core less the 30 x 30 um keep-out), target 54% +-1
    PASS slvt: 1104 of 27719 cells are SLVT (4.0%), limit 35%
    FIGURE clocks: clk_core insertion delay 179.2 to 256.5 ps, skew 77.3 ps at SS
    FIGURE clocks: clk_axi insertion delay 49.9 to 67.1 ps, skew 17.2 ps at SS
    FIGURE clocks: tck insertion delay 93.9 to 112.1 ps, skew 18.2 ps at SS

The four-state X run passed, and ``make handoff`` wrote and read back the
abstract, the three timing models, the pin order, netlist, SPEF, SDC, chain list
and GDS. The clock skew of 77.3 ps that our own script reads for ``clk_core``
spans every register, gated branches and macro buffers included; the sign-off
command's 37 ps counts its own set, and port-register skew is 19.2 ps.

Not run or not judged: antenna (the kit has no antenna rules), DRC inside the
macros (the kit has no macro GDS, so they are black boxes), and the macro
timing and power, which rest on typical-only views.
