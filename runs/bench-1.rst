bench-1: testbench, coverage and mutants
========================================

The twelve bench runs in the sign-off simulator (``signoff run ... --only
lock,design,bench,coverage,mutants``) first all printed ``BENCH PASS`` and then
``BENCH FAIL``, because the simulator does not stop an initial block at
``$finish``. The end of the test now takes one branch or the other. One real
fault remained: after a core reset, the block counted an egress credit sampled
in the cycle before ``egr_active`` was seen high, and later sent one write more
than the fabric's depth::

    BENCH ERROR edge 2794: egress write with no egress credit left: depth 6,
    write 139 since egr_active rose at edge 1451, last credit while it was low at edge 1450

The egress and invalidation credit counters now count only credits sampled
while ``egr_active`` (or ``dev_ack_ready``) is high at the pin, and the fabric
model pulses credits in every cycle in which ``egr_active`` is low.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - runs passing
     - 12 of 12
     - 12
   * - simulator time, all runs
     - 2.4 s
     - 40 s
   * - cycles per store (no hits)
     - 3.0
     - 3.0
   * - head to egress (cycles)
     - 8
     - 8
   * - lines and branches covered
     - 99.7% and 96.6%
     - 90%
   * - mutants caught, all and control
     - 28 of 30 and 18 of 20
     - 26 and 14

Survivors in that draw: a parity error taken as a hit, an inverted clock at one
entry's field clock gate, the WP_INTEST term of the input cells' scan enable
(seen only with ``scan_mode`` high) and the WIR update condition. The ``tap``
run gained two checks written from the interface note: both wrapper modes and
WS_BYPASS with ``scan_mode`` high and a capture window (the RTL part of R9), and
the WIR read back after a reset through ``tms`` alone. A rerun
(``--out build/signoff/mutants-tb``) then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants, all draw
     - 28 of 30
     - 28 of 30
   * - mutants, control draw
     - 18 of 20
     - 20 of 20 (2 others proved equivalent)
   * - lines and branches covered
     - 99.7% and 96.6%
     - 99.7% and 97.6%

Two survivors stay, both argued from the RTL with no proof run. The parity
error can't be reached from the pins, because every word written to the filter
has even parity (the clear after each core reset, allocations with their
parity bit, invalidations, and the all-zero or all-one BIST words). The
inverted clock at entry 4's field gate writes the fields half a cycle early
while the entry is still invalid, and every reader is qualified by the valid
bit or by a merge write. It would show only with ``scan_en`` high, for which
the interface note defines no functional behaviour.
