signoff-full-1: first whole sign-off
====================================

``signoff run signoff/srob.toml -j 8`` on the layout of route-5 with port
buffers on every port (run eco-2) and an M8/M9 mesh with one strap of each net
every 10 um. It took 35 min 54 s. All five modes were timed at SS, TT and FF.

::

    SIGNOFF FAIL srob (not signed off): 26 passed; failed: bench, ir, record
    FAIL  ir     fail drop/VDD: 4.1829 % (at most 2.4), 29.3 mV at u_payload_ram_2.u_macro
                 fail drop/VSS: 2.8121 % (at most 2.4), 19.7 mV at u_payload_ram_3.u_macro

The bench failure was a stale pending row of a reset fault that had been fixed
(the row was removed), and the record failure means ``runs/signoff.csv`` had
no row yet. The quick run before it (signoff-quick-1) had failed electrical on
45 ports that met logic with no buffer, which the port buffers of eco-2 mended.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, SS (ns)
     - +0.088
     - 0
   * - hold slack, FF (ns)
     - +0.0059
     - 0
   * - clock latency at SS (ns)
     - 0.220
     - n/a
   * - clock skew (ns)
     - 0.028
     - n/a
   * - port-register skew (ns)
     - 0.0146
     - 0.055
   * - clock slew at TT (ps)
     - 38.6
     - 60
   * - power (mW)
     - 108.7, of which 100.2 in the macros
     - n/a
   * - utilization
     - 48.5%
     - 54% (specification)
   * - placed cells
     - 27,499
     - n/a
   * - router and deck DRC
     - 0 and 0 (54,275 stock markers)
     - 0
   * - mutants, all and control
     - 93.3% and 90.0%
     - 85% and 70%
   * - coverage, lines and branches
     - 99.7% and 96.6%
     - 90%

The drop is worst in the south band, where the payload and filter macros draw
most of the power and the VDD bumps are furthest. The largest currents ran in
the M8 and M9 straps (13.4 mA and 9.2 mA in one segment), so the top mesh was
where most of the drop built up. Run ir-1 follows.

Note that the sign-off command adds the specification's macro power (3 mW per
1R1W macro and 2.5 mW per single-port macro) to the power that the macros'
own Liberty views give (about 60 mW for the fourteen), so the macro power
counted here is about 100 mW rather than the 40 mW the specification asks the
analysis to take. The drop above is therefore pessimistic.

Utilization was 48.5% against the 54% of the specification, because the
outline held room for 10,800 hold buffers and the tree needed 1,843.
