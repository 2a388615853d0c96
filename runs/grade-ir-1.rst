grade-ir-1: where the drop is taken, and the grade's grid
========================================================

At the 1 GHz current, release 1.2's grid would drop about 1.75% on VDD and 1.40%
on VSS against the grade's 1.48% and 1.13%. We ran the flow's own drop analysis
(``scripts/ir_estimate.tcl``) on release 1.2's final database with the
instance powers of release 1.2's sign-off workload, cells scaled by 1.111, the
macros' added power at 3.34 and 2.78 mW, and the feed points of the sign-off
configuration (27 a bump on three M9 straps). Each run took a few seconds.

The estimate reads above the sign-off: at 900 MHz it gave 1.87% and 1.48% where
the sign-off gave 1.58% and 1.26% (ratio 0.845 and 0.851), so its figures were
compared with each other only. At 1 GHz it gave 2.08% and 1.65%, which scales to
1.76% and 1.40%.

Setting the resistance of one layer near zero showed that every metal layer
from M5 to M9 carries part of the current sideways, and the vias little: M9
alone brought VDD to 0.96%, M8 to 1.19%, M7 to 1.01%, M6 to 1.06%, M5 to 1.17%,
any one via layer from V5 to V8 to 1.90% or more. M8, M9 and V8 together gave
0.73%. The worst points were the payload macros on VDD (``u_payload_ram_2``
and ``_1`` in the south row, 20 um from the VDD bump row) and ``u_payload_ram_5``
on VSS.

M8 and M9 already give each net 31.5% of their area and stay under the same
bump sites, so the grid was rebuilt on release 1.2's database with wider or
denser M6 and M7 straps:

.. list-table:: Drop estimate at 1 GHz (VDD, VSS)
   :header-rows: 1

   * - M6 and M7 straps for each net (width/pitch, um)
     - VDD
     - VSS
   * - release 1.2: M6 0.288/4.32, M7 0.544/8.64
     - 2.08%
     - 1.65%
   * - M5 0.216/2.16 in place of 0.12
     - 2.05%
     - 1.64%
   * - M6 0.576/4.32
     - 2.00%
     - 1.44%
   * - M7 1.6/8.64
     - 1.78%
     - 1.42%
   * - M7 2.4/8.64
     - 1.56%
     - 1.29%
   * - M7 3.2/8.64
     - 1.38%
     - 1.18%
   * - M7 1.2/4.32
     - 1.51%
     - 1.22%
   * - M7 2.4/8.64 and M6 0.576/4.32
     - 1.55%
     - 1.15%
   * - M7 0.6/2.16 and M6 0.576/4.32
     - 1.54%
     - 1.13%

The first layout took M7 2.4/8.64 and M6 0.576/4.32, and its sign-off
(grade-full-1) read 1.30% and 0.95%, close to the scaled estimate of 1.31% and
0.98%. The deck then failed M7.W.2 (M7 at most 0.64 um wide), so M7 was drawn
as straps of 0.6 um every 2.16 um, the same share, and the sign-off's drop
check read 1.25% and 1.01% on that layout (grade-drc-2). A macro grid with M6
straps over the macros was tried and left the macros cut off from the grid, so
it was dropped.
