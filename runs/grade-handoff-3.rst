grade-handoff-3: hand-off views of the 1 GHz grade
=================================================

``make grade-handoff`` wrote the grade's views under ``build/grade/handoff``
from the layout of run grade-route-4 (DEF ``ff0b3e41...``) and read them back,
then compared the abstract with release 1.2's, printed the clock tree of both
sets of models and the before-and-after tables. Release 1.2's views and report
were those of run release-1.2.

Two earlier calls failed, and neither was a fault of the views:

- grade-handoff-1 ran while the grade's folder was being rebuilt from release
  1.0's inputs. The placement picture's rule had been called with the grade's
  folder but without its settings, so it built release 1.0 there. Every call on
  the grade's folder now passes the grade's flow settings (``GRADE_FLOW``), and
  the grade was rebuilt to the same DEF as before (``ff0b3e41...``).
- grade-handoff-2 copied release 1.0's SPEF into the grade's views, since the
  calling make exported ``HANDOFF_SPEF`` and ``HANDOFF_ODB`` of release 1.0 and
  the inner make kept them. The netlist read-back caught it (``MISS spef:
  29031 nets without parasitics``). The grade's call now names every layout
  file, as release 1.2's does.

grade-handoff-3 passed every read-back::

    PASS views: LEF, 6 timing models and the pin order agree
    netlist: worst setup slack 51.0 ps at SS with the hand-off SDC and SPEF
    PASS netlist: netlist, SDC, SPEF and chain list read back
    PASS lef: M1 to M4 open over the keep-out and the margin beside it, closed elsewhere; M5 to M9 closed
    PASS gds: one top cell of the abstract's size, with the macros, no unmapped layer, nothing below M5 in the open region
    PASS models: 6 models read, with clock tree paths on every clock
    PASS sdc func: standalone, every name found, no unconstrained endpoint
    PASS arrival: func SS clk_core mean 215.3 ps, +2.2 ps from the reference 213.1 ps (at most 10 ps)
    PASS abstract compare: release 1.3 has the outline, pins, supply pins and obstructions of release 1.2
    grade-abstract-bad: the moved pin and the wider obstruction both fail
    PASS grade tables: every figure read

.. list-table:: Sessions that wrote the grade's models (worst slack in ps)
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - SS
     - 85.0
     - -7.1
     - 173.0
     - -7.1
   * - TT
     - 198.8
     - -2.0
     - 239.6
     - -2.0
   * - FF
     - 234.5
     - -2.2
     - 277.1
     - -2.2

As in release 1.2, the model sessions run without driving cells, so inputs
switch with ideal edges and the hold figures are negative; the models carry
those hold requirements at the ports.
