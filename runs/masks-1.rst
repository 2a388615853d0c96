masks-1: layer comparison of the GDS for the metal-only ECO
===========================================================

Release 1.2 is a metal-only ECO on the final layout of release 1.1, so only the
masks that change are cut again, and every base layer must come out the same.
``make masks`` compares two GDS files layer by layer with
``scripts/mask_diff.py``. It flattens both top cells, takes the XOR of every
layer in 20 um tiles on four threads, and compares the labels by text and
position. Layer names are read from the kit's KLayout technology file and its
layer properties, the same technology that the flow streams the DEF with. A
layer that is not in that map, a missing or unreadable file, or any error
stops the comparison with exit code 2 and no report. With
``--base-unchanged`` a changed base layer gives exit code 1.

We class the layers by the layer order of the kit's technology LEF. M1, every
layer below it (wells, gate, active, V0) and every layer that the LEF does not
list (fin, gate cut, selects, LIG, LISD, SDT, the threshold-voltage layers, the
cell boundary and the die area) are base layers. V1 and every layer above it
are routing layers, in all datatypes. V1 is the cut from the M1 pins of the
cells up to M2, so every new connection to a spare cell adds V1 cuts, and V1
must be cut again in a metal-only ECO. A mask is judged by its geometry. A
layer whose flat shape count differs while its XOR is empty is reported as
"same, count differs" and changes no mask.

Runs
----

All runs were made from the working tree at c95883d on the final GDS files in
``build/``, one at a time on the same machine. Run times are wall-clock times of
the make target.

.. list-table::
   :header-rows: 1

   * - run
     - old and new GDS
     - changed layers
     - base layers
     - exit of ``mask_diff.py``
     - run time
   * - masks-1
     - release 1.0 and release 1.1
     - 25 of 42, 6 more with the same geometry and other shape counts
     - 12 changed
     - 1 (``--base-unchanged``), so the target fails
     - 77 s
   * - masks-bad-1
     - release 1.1 and its copy with ``spare_slot_table_0_mux_0`` moved by
       one site (0.054 um)
     - 16 of 42, all base, all on the cell's old and new sites
     - 16 changed
     - 1, as ``make masks-bad`` requires
     - 62 s, with the copy
   * - masks-2
     - release 1.1 and itself
     - none of 42
     - unchanged
     - 0
     - 64 s
   * - masks-3
     - release 1.1 and the release 1.2 layout in ``build/metal``
       (GDS sha256 ``ae953f10...``, not yet committed)
     - 12 of 42, M2 to M7 and V1 to V6
     - unchanged, M1 with two more shapes of the same geometry
     - 0
     - 74 s

masks-1 must fail, because release 1.1 added and removed cells. Its closing
lines::

    changed layers: 25 of 42
    same geometry, other shape count: 1/0 well drawing (base, 91,268 and 107,789), 2/0 fin drawing
      (base, 912,830 and 1,078,100), 7/0 Gate drawing (base, 831,701 and 831,995), ...
    base layers changed: 1/251 well pin, 3/251 P_SUB pin, 10/0 GCut drawing, 11/0 Active drawing,
      16/0 LIG drawing, 17/0 LISD drawing, 18/0 V0 drawing, 19/0 M1 drawing, 19/251 M1 pin,
      88/0 SDT drawing, 97/0 SLVT drawing, 98/0 LVT drawing

In masks-bad-1 no routing layer changed, since the moved cell (``AO22x1``) has
no M2 or V1 of its own and its wires stayed. In masks-3 every difference lies
within the box from (41, 65) to (139, 117) um. The two extra M1 shapes are the
M1 pads of two more ``VIA12`` router vias, which lie inside M1 that was
already drawn.

Layers of masks-1
-----------------

The difference column gives the XOR polygons with their area in um2, or the
number of labels that differ.

.. list-table::
   :header-rows: 1

   * - layer
     - name
     - class
     - release 1.0 shapes
     - release 1.1 shapes
     - difference
     - result
   * - 1/0
     - well drawing
     - base
     - 91,268
     - 107,789
     - 0
     - same, count differs
   * - 1/251
     - well pin
     - base
     - 87,354
     - 103,875
     - 27,899 labels
     - differs
   * - 2/0
     - fin drawing
     - base
     - 912,830
     - 1,078,100
     - 0
     - same, count differs
   * - 3/251
     - P_SUB pin
     - base
     - 87,354
     - 103,875
     - 27,899 labels
     - differs
   * - 7/0
     - Gate drawing
     - base
     - 831,701
     - 831,995
     - 0
     - same, count differs
   * - 10/0
     - GCut drawing
     - base
     - 346,161
     - 393,053
     - 5,737 (86.24)
     - differs
   * - 11/0
     - Active drawing
     - base
     - 185,203
     - 179,947
     - 12,185 (216.09)
     - differs
   * - 12/0
     - Nselect drawing
     - base
     - 91,283
     - 107,810
     - 0
     - same, count differs
   * - 13/0
     - Pselect drawing
     - base
     - 91,283
     - 107,810
     - 0
     - same, count differs
   * - 16/0
     - LIG drawing
     - base
     - 439,395
     - 468,683
     - 15,457 (39.35)
     - differs
   * - 17/0
     - LISD drawing
     - base
     - 925,293
     - 889,138
     - 57,330 (122.35)
     - differs
   * - 18/0
     - V0 drawing
     - base
     - 2,258,427
     - 2,201,547
     - 64,388 (21.42)
     - differs
   * - 19/0
     - M1 drawing
     - base
     - 603,247
     - 635,297
     - 17,289 (115.58)
     - differs
   * - 19/251
     - M1 pin
     - base
     - 281,412
     - 317,063
     - 67,123 labels
     - differs
   * - 20/0
     - M2 drawing
     - routing
     - 408,542
     - 417,724
     - 14,276 (75.82)
     - differs
   * - 20/251
     - M2 pin
     - routing
     - 16,867
     - 16,877
     - 22 labels
     - differs
   * - 21/0
     - V1 drawing
     - routing
     - 1,431,149
     - 1,433,532
     - 14,223 (4.61)
     - differs
   * - 25/0
     - V2 drawing
     - routing
     - 182,629
     - 186,028
     - 17,495 (5.67)
     - differs
   * - 30/0
     - M3 drawing
     - routing
     - 324,437
     - 333,839
     - 9,942 (87.57)
     - differs
   * - 35/0
     - V3 drawing
     - routing
     - 84,943
     - 87,439
     - 5,112 (2.21)
     - differs
   * - 40/0
     - M4 drawing
     - routing
     - 160,472
     - 166,780
     - 3,060 (110.92)
     - differs
   * - 40/2
     - M4 label
     - routing
     - 877
     - 877
     - 0
     - same
   * - 40/251
     - M4 pin
     - routing
     - 877
     - 877
     - 0
     - same
   * - 45/0
     - V4 drawing
     - routing
     - 79,353
     - 80,798
     - 1,733 (1.00)
     - differs
   * - 50/0
     - M5 drawing
     - routing
     - 107,791
     - 112,273
     - 1,286 (54.40)
     - differs
   * - 50/2
     - M5 label
     - routing
     - 245
     - 245
     - 0
     - same
   * - 50/251
     - M5 pin
     - routing
     - 245
     - 245
     - 0
     - same
   * - 55/0
     - V5 drawing
     - routing
     - 23,768
     - 24,658
     - 988 (0.76)
     - differs
   * - 60/0
     - M6 drawing
     - routing
     - 41,020
     - 43,123
     - 642 (106.69)
     - differs
   * - 65/0
     - V6 drawing
     - routing
     - 37,300
     - 37,741
     - 485 (0.50)
     - differs
   * - 70/0
     - M7 drawing
     - routing
     - 14,324
     - 15,003
     - 224 (35.87)
     - differs
   * - 75/0
     - V7 drawing
     - routing
     - 131,537
     - 131,537
     - 0
     - same
   * - 80/0
     - M8 drawing
     - routing
     - 2,150
     - 2,150
     - 0
     - same
   * - 85/0
     - V8 drawing
     - routing
     - 309,600
     - 309,600
     - 0
     - same
   * - 88/0
     - SDT drawing
     - base
     - 950,645
     - 914,977
     - 55,477 (103.63)
     - differs
   * - 90/0
     - M9 drawing
     - routing
     - 1,350
     - 1,350
     - 0
     - same
   * - 90/2
     - M9 label
     - routing
     - 2
     - 2
     - 0
     - same
   * - 90/251
     - M9 pin
     - routing
     - 60
     - 60
     - 0
     - same
   * - 97/0
     - SLVT drawing
     - base
     - 1,284
     - 4,038
     - 524 (137.56)
     - differs
   * - 98/0
     - LVT drawing
     - base
     - 2,069
     - 3,945
     - 410 (95.67)
     - differs
   * - 100/0
     - BOUNDARY drawing
     - base
     - 91,268
     - 107,789
     - 0
     - same, count differs
   * - 235/0
     - DIEAREA
     - base
     - 1
     - 1
     - 0
     - same

Release 1.1 holds 16,521 more cells than release 1.0 on the same rows (497
more gates, 3,323 fewer decap cells and 19,347 more fill cells). Fill and decap
take every free site, so the well, fin, gate, select and boundary layers run
unbroken along each row in both releases, and only their shape counts differ.

What failed on the way
----------------------

- The first version judged a layer by its XOR alone and listed the well, fin,
  gate, select and boundary layers of masks-1 as the same. We then also counted
  a layer as changed when its flat shape count differs.
- That rule failed masks-3 on M1 (635,297 and 635,299 shapes, no XOR area),
  because of the two via pads. A mask is judged by its geometry again, and the
  count is reported on its own line.
- The cells' pin datatypes (well pin, P_SUB pin, M1 pin, M2 pin) and the
  label datatypes of M4, M5 and M9 hold texts only, which a polygon XOR does
  not see. They are compared by text and position, which is how masks-1 found
  27,899 changed labels on each of the well and P_SUB pin layers.

Not checked
-----------

- The 14 macros are empty cells in the GDS, because the kit has no layout for
  them. A moved macro would show only in the routing to its pins, never on a
  base layer.
- 38 cells of each threshold library (flops, latches, clock gates, XOR2x1,
  XNOR2x1, FAx1, NAND3x2, NOR3x2) draw M2 and V1 of their own, and these shapes
  count as routing. A change confined to them would not fail
  ``--base-unchanged``. A cell that moves or is swapped also changes its base
  layers, as masks-bad-1 shows.
- The comparison is exact at the database unit (0.25 nm) and refuses files of
  different units. Labels are compared by text and position, not by size or
  orientation.
- masks-3 ran on a release 1.2 layout that was not yet committed, and must run
  again on the released one. The default ``make masks`` writes
  ``build/metal/masks.txt``, which these runs did not write.
- A missing file, a file that is not GDS, a layer outside the map and a missing
  technology file were each probed by hand on small layouts (exit 2, no
  report). Only the moved cell is a make target. A probe of masks-1 with 50 um
  tiles gave the same table.
- ``make masks`` is not part of ``make test``, because it needs the final GDS
  files of a full build.
