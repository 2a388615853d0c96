synth-1: first synthesis and the table size
===========================================

The first synthesis of the whole RTL at the slow corner, with ``PENDING_ENTRIES``
at 16, registers kept by name and polarity, and plain flops mapped to the
scan-swappable flop, gave these figures (``make synth``, 8 threads, about 20 s).

.. list-table::
   :header-rows: 1

   * - figure
     - synth-1
     - next synthesis, same RTL after review fixes
   * - cells
     - 24,529
     - 23,978
   * - flops
     - 6,132
     - 6,070
   * - cell area (um2)
     - 3,606
     - 3,541
   * - Vt share
     - n/a
     - RVT 95.8%, LVT 3.0%, SLVT 1.2%

The plan estimated about 50,000 cells with 7,500 flops. The table's entry
count may be set between 10 and 16 to come nearest that figure. At 16 the
design is already at the top of the range and about 26,000 cells below the
estimate, so ``PENDING_ENTRIES`` stays at 16. No logic was added to reach a
size. The estimate counted about 4,600 hold buffers on macro inputs and 2,000
on shift paths, which the layout later needed far fewer of (run cts-2), and
42,000 combinational cells, where the RTL maps to about 18,000.

The sign-off command's planned size (``cells`` in the limits) is 100,000, so
the synthesized netlist is well inside the 1.5 times that it allows.
