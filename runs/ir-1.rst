ir-1: denser M8 and M9 mesh
===========================

signoff-full-1 missed the static drop limit of 2.4% on both nets. The mesh then
had one strap of each net every 10 um on M8 and M9 (16% of each layer for each
net), and the feed points were nine points along one strap under each bump.

The mesh now has a strap of each net every 50/9 um (5.556 um), 1.75 um wide,
with VSS half a pitch from VDD (1.028 um between straps, over the 1.0 um that
wide M8 and M9 need, and under the 1.805 um width at which a via needs two
cuts). Each net covers 31.5% of M8 and of M9. Bumps stay 50 um apart for each
net, 8 VDD and 9 VSS sites, VSS 25 um off VDD in x and y. Each bump feeds the
three M9 straps of its net under a 16 um pad, nine points 2 um apart along
each. The layout was rebuilt from the floorplan: router 0 markers, setup
+64.1 ps and hold +6.2 ps (flow figures).

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - M8/M9 per net
     - feed points
   * - signoff-full-1
     - 4.18% (29.3 mV)
     - 2.81% (19.7 mV)
     - 16%
     - 9 a bump, one strap
   * - ir-1
     - 1.83% (12.8 mV)
     - 1.25% (8.76 mV)
     - 31.5%
     - 27 a bump, three straps

ir-1 ran the sign-off command's own ir check (``--only ir``, 11.5 min) with the
new feed points in a copy of the configuration. The mesh and the feed points
changed together, so their shares of the gain are not separated. The pad size
of 16 um is our assumption; the specification gives only the 50 um pitch.
