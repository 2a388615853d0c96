grade-screen-1: release 1.2 at the 1 GHz grade's clocks
=======================================================

Release 1.2's routed database (final DEF ``d36205f3...``) was timed with the
grade's constraints (``constraints/mode_*_1g.sdc``, ``clk_core`` 1,000 ps,
``clk_axi`` 2,000 ps) in all five modes, setup at SS and hold at FF, on the
layout's own SPEF (``make grade-screen``: ``scripts/grade_screen.tcl`` for
each mode and corner, ``scripts/grade_screen.py`` for classes and histogram).
The outside delays stay in ps, so an endpoint that misses here is one that had
less than 111 ps (``clk_core``) or 222 ps (``clk_axi``) of slack at 900 MHz.

No endpoint missed. This is the flow's timing, which read +128.1 ps on the same
layout at 900 MHz where the sign-off read +158.3 ps, so it is about 30 ps
pessimistic::

    func: 15612 setup endpoints at SS, worst 17.1 ps; 15518 hold endpoints at FF, worst 12.9 ps
    shift: 22682 setup endpoints at SS, worst 146.5 ps; 20565 hold endpoints at FF, worst 12.9 ps
    capture: 16661 setup endpoints at SS, worst 17.1 ps; 14544 hold endpoints at FF, worst 12.9 ps
    bist: 15611 setup endpoints at SS, worst 17.1 ps; 15517 hold endpoints at FF, worst 12.9 ps
    tap: 15612 setup endpoints at SS, worst 17.1 ps; 15518 hold endpoints at FF, worst 12.9 ps

.. list-table:: func, setup at SS: endpoints by slack (ps)
   :header-rows: 1

   * - clock
     - 0 to 25
     - 25 to 50
     - 50 to 75
     - 75 to 111
     - 111 to 150
     - 150 to 222
     - 222 to 500
     - 500 and over
   * - ``clk_core``
     - 3
     - 23
     - 83
     - 237
     - 523
     - 1,780
     - 2,799
     - 9,813
   * - ``clk_axi``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 191

The path classes under 50 ps (start unit to end unit, worst slack, endpoints
under 100 ps) were the pending table's ``valid`` to the device-port wrapper
cells (+17.1, 27), ``ing_ready`` (+39.1, 1), the filter queue to
``alloc_conflict`` (+40.9, 1), release R4 to the pending table's byte-enable
gates (+42.1, 17), ingress wrapper cells to the CSR error status (+46.7, 32),
the CSR counters (+47.9, 88) and ingress wrapper cells to the skid gates
(+48.5, 19). Hold does not follow the period and stayed at +12.9 ps.

So the plan's section "1 GHz grade (release 1.3)" takes no RTL change and no
macro move, and leaves the classes above to synthesis at 1,000 ps and to the
flow's repair.
