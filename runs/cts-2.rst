cts-2: macro clock pins on their own buffers
============================================

The first tree (cts-1) moved the macro clock pins, which are 25 fF each, back
onto leaf and trunk nets after the tree was built. One leaf net took eight
macro pins 45 to 73 um away, its wire delay to
``u_payload_ram_2.u_macro/wclk`` was 370.9 ps, and every path into that macro
missed hold by about 350 ps::

    370.9  487.6 ^ u_payload_ram_2.u_macro/wclk (fakeregfile_128x64)
   -349.9   slack (VIOLATED)

Each macro clock pin now gets its own BUFx4 beside it, fed from the net two
levels above the nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
   * - setup at SS, placement estimates (ps)
     - met
     - +53.5
   * - hold at FF (ps)
     - -349.9
     - +10.0 (margin 10)
   * - hold buffers
     - 5,941
     - 1,843
   * - cell area with buffers (um2)
     - 10,393
     - 9,998
   * - clk_core register latency at SS (ps)
     - n/a
     - 222 to 251

The boundary cells hang behind ``u_wrapper_control``'s clock gate and sit
inside the same latency range, which keeps the port registers within the port
skew bound (sign-off later read 14.6 ps of port skew against 55 ps).
