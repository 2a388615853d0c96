route-1 to route-5: pin access at the macro edges
=================================================

Detailed routing closed only after the macros were set on the routing tracks.
All pins of both macros are on their west edge on M4.

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - cause found
     - fix for the next run
   * - route-1
     - 1,920 pins without access (DRT-0073)
     - macros at y = 1.080 um put their M4 pins between M4 tracks
     - raise each macro to the next position with pins on track (1.104 um)
   * - route-2
     - 2,071 (1,987 at payload pin edges)
     - pin columns off the M5 tracks; the one macro on track had 17
     - move each macro right until its pin column is on an M5 track
   * - route-3
     - 3,700
     - the via pad on a centred pin reaches 0.05 um into the macro, where its
       M4 supply stripe starts 0.048 um from the edge
     - put the outer edge of the pin column on an M5 track
   * - route-4
     - 2
     - stacked filter macros abut VDD against VSS on M4; the top M2 rail ended
       at the keep-out obstruction
     - stacked macros 0.096 um apart; rows stop two sites short of the keep-out
   * - route-5
     - 0
     - n/a
     - n/a

route-5 reached GDS with setup +103.7 ps at SS and hold +4.8 ps at FF (the
flow's own figures on its own extraction), no slew, capacitance or fanout
violation, and global routing 3 to 8 gcell edges one track over the adjusted
capacity and none over the real capacity. An earlier reading of +201.8 ps and
-46.3 ps came from a timer that had no wire parasitics, because extraction
alone hands nothing to it; the routing stage now writes the SPEF and reads it
back after the SDC.
