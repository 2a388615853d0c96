grade-route-2 to grade-route-4: the utilization band
====================================================

With M7 drawn as 0.6 um straps every 2.16 um (run grade-route-2), the router
found 26% fewer M7 tracks and moved its wires to M3 and M5, and repair grew the
cells from 4,472.7 to 4,504.7 um2. The layout figures then failed the band that
the floorplan check holds, 54% within one point of the 18,577.5 um2 free core.
The sign-off's drc and ir checks alone (``--only drc,ir``, run grade-drc-2)
passed on that layout, with 1.25% on VDD and 1.01% on VSS.

Against release 1.2 the grade's extra area was in hold buffers (316.7 against
257.9 um2) and setup rebuffering (105.6 against 68.3 um2). The tree stage
repaired setup to 85 ps over the period, as in release 1.2, which at 1 GHz took
1,474 endpoints into repair (271 at 900 MHz). The flow's setup reads about
30 ps under the sign-off's, and grade-full-1 had +99.7 ps at sign-off, so the
margin was lowered for the grade only: first to 40 ps (grade-route-3), then to
20 ps with the hold margin of the tree and global-route stages at 10 ps in
place of 15 (grade-route-4). The ECO stage still repairs hold below 10 ps on
the routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - setup, hold margin (ps)
     - cells
     - cell area (um2)
     - utilization
     - SLVT
     - setup, hold (flow, ps)
   * - grade-route-1 (M7 2.4/8.64)
     - 85, 15
     - 30,359
     - 4,472.7
     - 54.9%
     - 10.1%
     - +88.3, +12.9
   * - grade-route-2 (M7 0.6/2.16)
     - 85, 15
     - 30,522
     - 4,504.7
     - 55.1% (miss)
     - 11.3%
     - +84.6, +12.0
   * - grade-route-3
     - 40, 15
     - 30,654
     - 4,490.7
     - 55.0% (miss)
     - 7.9%
     - +61.3, +12.1
   * - grade-route-4
     - 20, 10
     - 29,970
     - 4,443.6
     - 54.8%
     - 6.9%
     - +51.0, +12.1

Utilization counts cells and taps, without fill and decap. grade-route-4 still
holds 3,456 hold buffers (280.8 um2) against release 1.2's 3,058; the band
leaves it 0.2 points.
