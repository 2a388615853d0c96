Runs
====

RTL freeze is at commit 3d8f066. The outline was fixed then from the area
measured in signoff-full-1 at 54% utilization with width 1.4 times height: die
167.832 x 119.880 um (20,120 um2), core 165.456 x 117.720 um. The whole
sign-off on that design passed (signoff-final). The outline is now a sign-off
goal of the specification's limits (die area at most 20,120 um2, width over
height from 1.395 to 1.405), which the sign-off command's goals check holds.
The layout then took a pin plan, decap cells and an ECO hold floor on the same
outline (closure-1), and the whole sign-off passed again (signoff-closure).

One row for each run that reached a stage and decided something. Timing is the
flow's own at the stage named (SS setup, FF hold from clock tree on), or the
sign-off command's where the row says so. Area is standard-cell area without
macros (5,618 um2). Runs marked "tree" were made from the working tree before
the commit named, which holds the change they led to.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - synth-1
     - tree, 7d595cb
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,606
     - 24,529
   * - place-1
     - tree, 7d595cb
     - placement, no setup repair
     - -140.7
     - -21,674.7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-2
     - tree, 7d595cb
     - placement with setup repair
     - 0 (worst +110.6)
     - 0
     - -5.1 (ideal clocks)
     - n/a
     - n/a
     - 4,034
     - 25,520
   * - cts-1
     - tree, c096dd9
     - clock tree
     - met
     - 0
     - -349.9
     - n/a
     - n/a
     - 10,393 (with 5,941 hold buffers)
     - n/a
   * - cts-2
     - tree, c096dd9
     - clock tree
     - +53.5
     - 0
     - +10.0
     - n/a
     - n/a
     - 9,998 (with 1,843 hold buffers)
     - n/a
   * - route-1
     - tree, c096dd9
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - none
     - 1,920 pins without access
     - n/a
     - n/a
   * - route-2
     - tree, c096dd9
     - detailed route
     - n/a
     - n/a
     - n/a
     - none
     - 2,071
     - n/a
     - n/a
   * - route-3
     - tree, c096dd9
     - detailed route
     - n/a
     - n/a
     - n/a
     - none
     - 3,700
     - n/a
     - n/a
   * - route-4
     - tree, c096dd9
     - detailed route
     - n/a
     - n/a
     - n/a
     - none
     - 2
     - n/a
     - n/a
   * - route-5
     - tree, c096dd9
     - GDS
     - +103.7
     - 0
     - +4.8
     - 3 to 8 edges over adjusted capacity, none over real
     - 0
     - n/a
     - n/a
   * - signoff-quick-1
     - tree, c096dd9
     - sign-off slack, clocks, electrical on route-5
     - +36.5 (sign-off)
     - 0
     - +4.4 (sign-off)
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-full-1
     - tree, c096dd9
     - whole sign-off, all modes and corners
     - +88.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - none
     - 0 (router), 0 (deck)
     - 4,284
     - 27,499 placed
   * - ir-1
     - tree, ec011b2
     - sign-off ir on a denser M8/M9 mesh
     - +64.1 (flow)
     - 0
     - +6.2 (flow)
     - none
     - 0
     - n/a
     - n/a
   * - ir-1 quick
     - tree, ec011b2
     - sign-off slack, electrical, clocks, drc, routing, grid on ir-1
     - +114.3 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 1 to 3 edges over adjusted capacity, none over real
     - 0 (router), 0 (deck, 47 of 234 windows)
     - 10,027 with macros
     - 27,589
   * - outline-1
     - tree, 6756c0f
     - GDS on the fixed outline
     - +39.7 (flow)
     - 0
     - +4.8 (flow)
     - 2 edges over adjusted capacity, none over real
     - 0
     - 4,300
     - 27,889
   * - signoff-full-2
     - tree, 6756c0f
     - whole sign-off on outline-1
     - +45.6 (sign-off)
     - 0
     - +4.7 (sign-off)
     - none
     - 0 (router), 0 (deck)
     - 4,300
     - 27,889
   * - outline-2
     - 3d8f066
     - GDS, RTL with the serial shift blocked in scan mode
     - +60.1 (flow)
     - 0
     - +8.5 (flow)
     - none over real capacity
     - 0
     - 4,292
     - 27,719
   * - signoff-full-3
     - 3d8f066
     - whole sign-off on outline-2, then netlist checks and hand-off
     - +86.9 (sign-off)
     - 0
     - +9.5 (sign-off)
     - none
     - 0 (router), 0 (deck)
     - 4,292
     - 27,719
   * - signoff-final
     - 3d8f066 layout, 95e64a8 configuration
     - whole sign-off on outline-2, SIGNOFF PASS
     - +86.9 (sign-off)
     - 0
     - +9.5 (sign-off)
     - none
     - 0 (router), 0 (deck)
     - 4,292
     - 27,719
   * - ci-dry-1
     - c096dd9
     - CI in a clean clone: bench, mutants, placement, checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - ci-dry-2
     - aeca179
     - CI in a clean clone, with coverage (10 min 43 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - bench-2a
     - 0c6ea75
     - bench, coverage and mutants, one parity fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-2
     - 2ce5cc9
     - bench, coverage and mutants, a parity fault in each way
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-pins-1
     - tree, a9daa89
     - pin plan, 10 pF decap; sign-off slack, electrical, IR
     - +37.3 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - pins-full-1
     - tree, 8c2b87a
     - repair margins, 110 pF decap; whole sign-off
     - +109.5 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,354
     - n/a
   * - pins2-1
     - 08bacdb
     - ECO hold floor; sign-off slack, electrical, DRC, routing
     - +109.5 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - n/a
     - n/a
   * - signoff-closure
     - 08bacdb (layout of pins2-1)
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +109.5 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,370
     - 28,495
   * - ci-dry-3
     - 06cb22d
     - CI in a clean clone, with the new netlist runs (11 min 34 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - handoff-final
     - 08bacdb (layout of pins2-1)
     - make handoff and make handoff-check-bad on the final layout: every read-back passes, every broken view fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - chain-clocks-1
     - 08bacdb (layout of pins2-1)
     - clock of every chain flop traced in the shift constraints (OpenSTA)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bist-wait-1
     - 08bacdb (layout of pins2-1)
     - mbist.svf with its wait set from 250 to 275 tck: done read from 260
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - procedures-bad-1
     - 08bacdb (layout of pins2-1)
     - the TAP, WS_EXTEST, BIST, procedures and scan-shift bad inputs on the final netlist: each fails as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.0
     - 2450ba9
     - make signoff in a fresh clone: SIGNOFF PASS, netlist runs and hand-off; then --release
     - +109.5 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,370
     - 28,495
   * - ci-dry-4
     - 2097152
     - CI in a clean clone after release 1.0 (9 min 48 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-route-1
     - tree, cf600e9
     - ECO route, decap giving way for 1.25 times the new cells' width
     - -4.1
     - n/a
     - +14.2
     - 685
     - 2,722 (router)
     - n/a
     - n/a
   * - eco-slack-1
     - tree, cf600e9
     - ECO final, --only slack,electrical,clocks; repair margin 20 ps
     - +94.0 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - eco-check-1
     - tree, cf600e9
     - ECO final, repair aimed at 125 ps; --only frozen, equiv, rtl, structure, size, crossings, placement, routing, slack, electrical: equiv and frozen failed
     - n/a
     - 0
     - n/a
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - eco-check-2
     - cf600e9
     - ECO final, nets matched by the layout's structure; --only frozen,equiv: passed
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - eco-slack-2
     - cf600e9
     - ECO final, --only slack
     - +158.2 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - eco-full-1
     - tree, bbec7c6
     - whole sign-off of the ECO layout, --record: all passed but mutants (counter bench as extra bench)
     - +158.3 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,436
     - n/a
   * - eco-mutants-1
     - tree, bbec7c6
     - ECO, --only coverage,mutants with the main bench alone: passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - counters-1
     - tree, 5dcc0ed
     - counter bench, release 1.0 failure, 10 hand mutants (all caught), runner fails on a survivor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-dry-5
     - 8de4c83
     - CI in a clean clone with the release 1.1 checks (13 min 40 s, beside a hand-off run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.1
     - 9bf5f94
     - make signoff in a fresh clone, both releases: SIGNOFF PASS twice, netlist runs and hand-off; then --release on srob-eco
     - +158.3 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,436
     - 28,992
   * - ci-dry-6
     - 8acfc1f
     - CI in a clean clone after release 1.1 (15 min 3 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - procedures-1
     - c95883d (run on its tree before the commit)
     - release 1.1 final netlist: with the release 1.2 values xprop and tap-netlist fail as they must; with the defaults the X, TAP, WS_EXTEST, BIST and procedures runs pass and the bad inputs of all but BIST fail; both SVF sets equal the generator's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - procedures-2
     - c95883d (run on its tree before the commit)
     - release 1.2 synthesized netlist with the release 1.2 values: X, TAP, WS_EXTEST, BIST and procedures runs pass, the bad inputs of all but BIST fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - picture-1.2
     - c95883d and the picture script of the commit that adds it
     - placement picture of release 1.2 (make placement-image-1.2) with release 1.1's 1,667 ECO cells besides the spares, its 154 spare cells in 11 clusters and the 4 spares in use marked. The bad inputs of make placement-marks-bad (a missing and a cut start DEF, a spare list with an absent spare) were refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - masks-1
     - tree, c95883d
     - GDS layer comparison, release 1.0 with release 1.1: 25 layers changed, 12 of them base, so --base-unchanged fails as it must (77 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - masks-bad-1
     - tree, c95883d
     - release 1.1 GDS with one spare cell moved by one site: 16 base layers changed, the check fails (62 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - masks-2
     - tree, c95883d
     - GDS layer comparison, release 1.1 with itself: no layer changed (64 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - masks-3
     - tree, c95883d
     - GDS layer comparison, release 1.1 with the uncommitted release 1.2 layout: M2 to M7 and V1 to V6 changed, base layers unchanged (74 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - metal-bench-1
     - ded8792 with the bench patch of the commit that adds it
     - release 1.2 bench: csr, tap and resets pass, release 1.1 fails on ID and IDCODE, 11 hand mutants of the two constants (all caught), runner fails on a survivor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - metal-signoff-bench-1
     - ded8792 with the bench patch of the commit that adds it
     - release 1.2, --only design,bench on srob-metal: passed, all twelve runs of the patched bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - metal-route-1
     - tree, c95883d
     - release 1.2 layout: 4 spares connected, 17 nets routed again, no other wire or cell changed; 0 router markers
     - +117.9 (flow, unchanged)
     - 0
     - +12.9 (flow, unchanged)
     - 0
     - 0 (router)
     - 4,436
     - 28,992
   * - metal-logic-1
     - tree, c95883d
     - release 1.2, --only lock,structure,frozen,equiv,rtl,goals on srob-metal: all passed but goals, which had no slack figures in a partial run; 0 cells changed, 17 nets rerouted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - metal-paths-1
     - tree, c95883d
     - paths through the changed logic, 5 modes at SS and FF, releases 1.1 and 1.2: at worst -186.2 ps of setup (TAP, 9,343 ps left) and -94.5 ps on the read data (608.0 ps left), hold rises everywhere
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - metal-netlist-1
     - tree, ded8792
     - release 1.2 final netlist with its ID, IDCODE and SVF set: scan shift, X, BIST, TAP, WS_EXTEST, launch-on-capture zero-delay and on SDF at SS and FF against the patched RTL, all passed (24 min 27 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - metal-full-1
     - tree, 3431799
     - whole sign-off of release 1.2: 28 passed, goals failed on slack goals rounded above release 1.1's figures, record had no srob-metal rows; both mended in 3431799
     - +158.3 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,436
     - 28,992
   * - ci-dry-7
     - 3431799
     - CI in a clean clone with the two groups side by side: failed after 842 s, because the layout group started early before place had written the placed DEF; the release group passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-dry-8
     - cc53d17
     - CI in a clean clone, each group serial inside: exit 0 in 15 min 50 s, beside a whole sign-off on the same machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.2
     - 3431799
     - make signoff in a fresh clone with an empty build folder (212 min, exit 0): releases 1.0, 1.1 and 1.2 SIGNOFF PASS (29, 30, 30), netlist runs and hand-off of all three; then --release on srob-metal: SIGNOFF PASS
     - +158.3 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,436
     - 28,992
   * - grade-screen-1
     - eb86f4a
     - release 1.2's routed database timed at the 1 GHz grade's constraints, every mode, SS and FF: no endpoint missed
     - +17.1 (flow)
     - 0
     - +12.9
     - n/a
     - n/a
     - 4,436
     - 28,992
   * - grade-ir-1
     - tree, eb86f4a
     - drop estimate on release 1.2's database at the 1 GHz current: layers set near zero one by one, then wider M6 and M7 straps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - grade-route-1
     - tree, 5f12eb7
     - the grade from RTL to GDS (M7 2.4/8.64, M6 0.576/4.32): 54.9% of the free core
     - +88.3
     - 0
     - +12.9
     - 0
     - 0 (router)
     - 4,473
     - 30,359
   * - grade-full-1
     - tree, ead94ad
     - whole sign-off of grade-route-1: FAIL on drc (M7.W.2, M7 at most 0.64 um) and record (no srob-1g rows)
     - +99.7 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 30 markers M7.W.2
     - 4,473
     - 30,359
   * - grade-route-2
     - tree, 418ddab
     - M7 straps 0.6/2.16: 55.1% of the free core, over the band
     - +84.6
     - 0
     - +12.0
     - 0
     - 0 (router)
     - 4,505
     - 30,522
   * - grade-drc-2
     - tree, 418ddab
     - sign-off drc and ir alone on grade-route-2: pass, VDD 1.25%, VSS 1.01%
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck)
     - 4,505
     - 30,522
   * - grade-route-3
     - tree, 6ef6771
     - setup margin 40 ps at the tree and global route: 55.0%, still over
     - +61.3
     - 0
     - +12.1
     - 0
     - 0 (router)
     - 4,491
     - 30,654
   * - grade-route-4
     - 6ef6771
     - setup margin 20 ps and hold margin 10 ps: 54.8%, DEF ff0b3e41...
     - +51.0
     - 0
     - +12.1
     - 0
     - 0 (router)
     - 4,444
     - 29,970
   * - grade-full-2
     - 6ef6771
     - whole sign-off of grade-route-4 with --record: SIGNOFF PASS srob-1g (29)
     - +56.0 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,444
     - 29,970
   * - grade-handoff-3
     - 346a9ac
     - hand-off views of grade-route-4 read back; abstract equal to release 1.2's; arrival 215.3 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,444
     - 29,970
   * - loc-period-bad-1
     - dbe0a6b
     - launch-on-capture on release 1.2's FF SDF with one path stretched to 1.045 ns: fails at 1.000 ns on that flop, passes at 1.111 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-dry-9
     - bfae647
     - CI in a clean clone with the grade's group as a third: exit 0 in 20 min 22 s, beside a whole sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.3
     - a036ba9
     - make signoff in a fresh clone, layouts built first beside each other (10 min): releases 1.0, 1.1, 1.2 and the 1 GHz grade SIGNOFF PASS (29, 30, 30, 30), netlist runs and hand-off of all four; then --release on srob-1g: SIGNOFF PASS
     - +56.0 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,444
     - 29,970
   * - lp-study-1
     - 7cf9eeb
     - release 1.3's final layout signed off again for the power by kind and its macro enable screen: figures equal release-1.3's; frozen stopped with an error (release 1.2's DEF was being rebuilt)
     - +56.0 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - n/a
     - 4,444
     - 29,970
   * - lp-cts-1
     - tree, 07191af
     - tree with the macro clock gates fed at release 1.3's level: macro pins +21.5 ps, 2,591 hold buffers
     - +45.7
     - 0
     - +10.1
     - n/a
     - n/a
     - n/a
     - n/a
   * - lp-cts-2
     - tree, 07191af
     - the gates fed one level higher: macro pins -3.7 ps, 1,006 hold buffers
     - +34.3
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - lp-route-1
     - 07191af
     - GDS of lp-cts-2 (DEF c8a4b7c3); lp-full-1: SIGNOFF PASS srob-1g-lp (29), 72.72 mW; port registers 224.9 ps (own check missed)
     - +87.7 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,343
     - 28,538
   * - lp-route-2
     - tree, e89ed88
     - gates fed at release 1.3's level: port registers 217.5 ps, macro pins +22.5 ps, 55.0%
     - +59.8
     - 0
     - +11.8
     - 0
     - 0 (router)
     - n/a
     - 30,088
   * - lp-route-3
     - tree, e89ed88
     - gates fed one level higher through a BUFx2: port registers 214.2 ps, macro pins +23.2 ps, 54.7%
     - +39.8
     - 0
     - +11.7
     - 0
     - 0 (router)
     - n/a
     - 29,262
   * - lp-route-4
     - tree, e89ed88
     - through a BUFx8: port registers 215.5 ps, macro pins +14.4 ps, 54.5%; hand-off SPEF read-back missed 23 nets (name clash)
     - +60.9
     - 0
     - +11.5
     - 0
     - 0 (router)
     - n/a
     - 29,215
   * - lp-route-5
     - c5cb9a5
     - lp-route-4 with the feed nets renamed (DEF 3c1c1707); lp-full-2: SIGNOFF PASS srob-1g-lp (29) with --record, 72.89 mW
     - +104.1 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,397
     - 29,215
   * - lp-proofs-1
     - tree, be687b8
     - gate-enable proofs 24 of 24, RTL equivalence with release 1.2 outside the wrappers, shadow macros in 12 bench runs and the BIST; each bad input failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - lp-netlist-1
     - 07191af
     - netlist runs of lp-route-1: launch-on-capture on SDF at SS and FF failed (bench released trst_n on a tck edge); lp-netlist-2 and -3 passed with the fixed bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - lp-handoff-1
     - tree, 7569ea0
     - hand-off of lp-route-4: SPEF read-back missed 23 feed nets, whose buffers had the nets' names (renamed for lp-route-5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - lp-handoff-2
     - e89ed88
     - hand-off of lp-route-5 with release 1.3's views: every view read back, abstract equal to release 1.3's, arrival 215.5 ps
     - +60.9 (hand-off SDC)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-dry-10
     - 19044ba
     - CI in a clean clone with release 1.4's group as a fourth: exit 0 in 26 min 44 s, beside the release-1.4 run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.4-rc1
     - 6e46f54
     - first release candidate (BUFx8 feed): make signoff in a fresh clone, one command, nothing moved (86 min): five layouts, released DEFs equal, SIGNOFF PASS srob-1g-lp (30), netlist runs, gate and drop checks, hand-off with release 1.3's views; superseded
     - +104.1 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,397
     - 29,215
   * - lp-cts-3
     - tree, aac23b5
     - gates fed four levels up (the net below the root): macro pins from 104.8 ps, a level ahead of their registers; not taken on
     - +40.1
     - 0
     - +9.9
     - n/a
     - n/a
     - n/a
     - n/a
   * - lp-route-6
     - tree, aac23b5
     - branch feed through a BUFx8 beside each level-2 tree buffer: macro pins +9.0 ps at the tree, 3,149 hold buffers
     - n/a
     - 0
     - n/a
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - lp-route-7
     - tree, aac23b5
     - branch feed through a BUFx12f: macro pins -1.9 ps (routed, SS), port registers 215.2 ps (lp-clocks-7), 2,611 hold buffers, 54.4%; DEF 1468a73d
     - n/a
     - 0
     - n/a
     - 0
     - 0 (router)
     - 4,380
     - 28,886
   * - lp-full-3
     - aac23b5
     - whole sign-off of lp-route-7 with --record: SIGNOFF PASS srob-1g-lp (29), 72.77 mW; own checks passed (arrival 215.2 ps, VSS 4.276 mV, gate fanout 24 of 24)
     - +77.6 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,380
     - 28,886
   * - lp-gated-1
     - tree, 64362de
     - gated-path screen of releases 1.3 and 1.4 after the tree and routed, SS setup and FF hold, func and bist: every class met; macro pins -1.9 ps at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tchk-1
     - tree, a2bf1ee
     - launch-on-capture on release 1.4-rc1's SDF at FF with a capture path stretched into the setup window: 22 setup violations on u_release.r4_be[0], each written to the timing-check report
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.4
     - 84405ba
     - make signoff in a fresh clone, one command, nothing moved (178 min): five layouts, released DEFs equal, the five releases side by side (128 min), SIGNOFF PASS on all five with netlist runs and own checks, hand-offs of all five; then --release alone on srob-1g-lp: SIGNOFF PASS (30), pending empty, 18 min
     - +77.6 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,380
     - 28,886
   * - ci-dry-11
     - 84405ba
     - CI in a clean clone with an empty home folder, alone on the machine after the release run: exit 0 in 15 min 12 s (912 s), four groups
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mend-bench-1
     - tree, 0b36642
     - latency tests on releases 1.2 and 1.4 at their periods: notice_latency 15 to 9 edges at +1 to +7, notice_stream 12.307 cycles a store, 325 stores late
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mend-route-1
     - 2128948
     - first form of releases 1.5 and 1.6 (abort and 32-cycle stop), both routed: flow SS setup +108.5 and +49.9 ps, FF hold +11.9 and +7.3 ps; dropped after the plan reading (design review N2)
     - +108.5, +49.9
     - 0
     - +11.9, +7.3
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - mend-full-1
     - 2128948
     - sign-off of mend-route-1's release 1.5: every check run passed but design, which allows 12 bench runs and found 14
     - n/a (not judged)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mend-route-2
     - 6031565
     - second form, both releases laid out anew: global route overflow 11 and 29 in the last pass, +95.3/+15.0 and +38.8/+10.0 ps there; routed; DEFs b898d36b and c67ed34c
     - +106.0, +39.9
     - 0
     - +9.9, +4.9
     - 0
     - 0 (router)
     - 4,408, 4,445
     - 29,293, 29,459
   * - mend-full-2
     - tree, 6031565
     - sign-off of mend-route-2 without coverage, mutants and record: 27 passed on each release
     - +139.7, +44.6 (sign-off)
     - 0
     - +12.7, +11.0 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,408, 4,445
     - 29,293, 29,459
   * - mend-bench-2
     - 974834b
     - seven allocate-wait tests pass on releases 1.5 and 1.6; five fail on releases 1.2 and 1.4 with their expected misses; 13 hand mutants caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mend-full-3
     - 69631d6
     - whole sign-off of release 1.5 with --record: SIGNOFF PASS srob-mend, 108.64 mW
     - +139.7 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,408
     - 29,293
   * - mend-1g-full-3
     - e7a7cc4
     - whole sign-off of release 1.6 with --record: SIGNOFF PASS srob-1g-lp-mend, 72.85 mW; own checks passed (arrival 206.7 ps, VSS 4.233 mV, gate fanout 24 of 24)
     - +44.6 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,445
     - 29,459
   * - release-1.5
     - e7a7cc4
     - make signoff in a fresh clone, one command (41 min, exit 0): three layouts, release 1.3's DEF at its checksum, releases 1.5 and 1.6 side by side, SIGNOFF PASS on both with netlist runs, own checks and hand-offs; then --release on each alone: SIGNOFF PASS, pending empty
     - +139.7, +44.6 (sign-off)
     - 0
     - +12.7, +11.0 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,408, 4,445
     - 29,293, 29,459
   * - ci-dry-12
     - e7a7cc4
     - CI in a clean clone with an empty home folder: exit 0 in 584 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - model-1
     - f6fff10 and d6c7c79
     - protocol models of the allocate wait: both pass (7,301,940 and 1,999,024 states), 22 of 22 faults give traces, five probes as expected (the ERROR bit 3 trace with no device fault)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.5b
     - f6fff10
     - make signoff repeated in a fresh clone on a new machine, sign-off command 1.6d (41 min, exit 0): same DEFs, SIGNOFF PASS on both with the same figures; then --release on each alone: SIGNOFF PASS, pending empty (935 s each)
     - +139.7, +44.6 (sign-off)
     - 0
     - +12.7, +11.0 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,408, 4,445
     - 29,293, 29,459
   * - mend-mutants-2
     - 334049c
     - four hand mutants for allocate-wait checks never seen failing, each with an Expect: line; 17 of 17 caught on release 1.5 and on release 1.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mend-bench-3
     - 52f9f10
     - notice_hold_scope added (7 edges in all 50 evict cases, 16 entries held, closest invalidation 2 edges after the credit); all eight tests pass on both releases; the notices run with five tests after its own passes in 13 and 14 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mend-mutants-3
     - 06d00e8
     - the four survivors of the sign-off's mutation run as hand mutants: 21 of 21 caught on both releases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.5c
     - 6443a44
     - make signoff in a fresh clone with the fuller notices run: every check passed but record, which found 17 new bench figures missing from runs/signoff.csv (29 of 30 on each); the sign-off's mutants 29 of 30 and control 20 of 20 (release-1.5b: 26 and 19)
     - +139.7, +44.6 (sign-off)
     - 0
     - +12.7, +11.0 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,408, 4,445
     - 29,293, 29,459
   * - record-bench-1
     - 6443a44
     - the bench check alone with --record on both releases, which wrote the 17 new figures into runs/signoff.csv (105 s and 121 s); no recorded figure changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.5d
     - 769af39
     - make signoff in a fresh clone, one command (42 min, exit 0): three layouts, release 1.3's DEF at its checksum, releases 1.5 and 1.6 side by side, SIGNOFF PASS on both with netlist runs, own checks and hand-offs; then --release on each alone: SIGNOFF PASS, pending empty (902 s and 868 s)
     - +139.7, +44.6 (sign-off)
     - 0
     - +12.7, +11.0 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,408, 4,445
     - 29,293, 29,459
   * - ci-dry-13
     - 769af39
     - CI in a clean clone with an empty home folder, beside the hand-offs and --release runs of release-1.5d: exit 0 in 462 s, four groups
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - model-2
     - tree before fc6b252
     - protocol models with the clear wait and standing checks of ERROR bits 2 and 3: both pass (6,541,844 and 2,090,938 states), 24 of 24 faults give traces, six probes as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - order-route-1
     - tree before be013b0
     - both releases laid out anew from the RTL with the clear wait, through the ECO stage: routed +104.1 and +51.9 ps setup, +13.3 and +9.7 ps hold, DEFs 21c8807d and 125652b7
     - +104.1, +51.9
     - 0
     - +13.3, +9.7
     - 18, 63
     - 0 (router)
     - n/a
     - n/a
   * - order-phys-1
     - tree before be013b0
     - sign-off logic, layout, timing and deck checks on both: 22 of 22 passed each; own arrival check of release 1.6 failed at 228.3 ps (+15.2 ps)
     - +111.9, +66.8 (sign-off)
     - 0
     - +12.2, +12.0 (sign-off)
     - n/a
     - 0 (router), 0 (deck)
     - 4,505, 4,506
     - 29,751, 29,976
   * - order-cts-1
     - tree before be013b0
     - clock tree stage alone on release 1.6's placement, twelve settings one at a time: only sink clusters of at most 60 um gave path depth 5 (latency 215.8 to 237.4 ps against 224.8 to 239.9 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - order-route-2
     - be013b0
     - release 1.6 laid out again with 60 um sink clusters: path depth 5 to 7, DEF 3c4daedf; release 1.5's DEF and release 1.3's rebuild unchanged
     - +57.5
     - 0
     - +11.8
     - 46
     - 0 (router)
     - n/a
     - n/a
   * - order-timing-1
     - be013b0
     - sign-off timing checks of release 1.6: 8 of 8 passed; own arrival check passed at 221.1 ps (+8.0 ps)
     - +65.0 (sign-off)
     - 0
     - +11.5 (sign-off)
     - n/a
     - n/a
     - n/a
     - n/a
   * - order-full-1, order-1g-full-1
     - tree before 76bd8b2
     - whole sign-off of each release with --record, one after the other outside the project folder (lock not applicable): SIGNOFF PASS with 28 checks each (775 s and 753 s); mutants 28 of 30 and 20 of 20 on each, survivor 4 a note bit
     - +111.9, +65.0 (sign-off)
     - 0
     - +12.2, +11.5 (sign-off)
     - n/a
     - 0 (router), 0 (deck)
     - 4,505, 4,498
     - 29,751, 29,917
   * - way-reuse-old-1
     - 19eebeb with the bench of 76bd8b2
     - notice_way_reuse on releases 1.5 and 1.6 as signed off at 769af39: BENCH FAIL, ERROR reads 0x8 from the case of 6 stores on
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - order-bench-1, order-mutants-1
     - tree before a4ef655
     - make mend-bench, the notices run and the hand mutants on both releases: 18 of 18 and 2 of 2 pass, 25 of 25 mutants caught on each, runner's bad inputs fail, releases 1.2 and 1.4 fail as listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - order-bench-record-1
     - 898c785
     - --only bench --record on each release with the final notice_way_reuse: 17 of 17 items each, 11 new figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.5e
     - 9e5465d
     - make signoff in a fresh clone (38 min, exit 1): three layouts, release 1.3's DEF at its checksum, SIGNOFF PASS srob-mend and srob-1g-lp-mend (30 checks each), netlist runs and hand-offs passed; our own layout check failed on both at 55.1% utilization (54% +-1)
     - +111.9, +65.0 (sign-off)
     - 0
     - +12.2, +11.5 (sign-off)
     - n/a
     - 0 (router), 0 (deck)
     - 4,505, 4,498
     - 29,751, 29,917
   * - order-route-3
     - 6069993
     - both releases laid out again with smaller repair margins at the tree and global route (release 1.5: 20 ps and 10 ps, release 1.6: setup 10 ps): 54.7% and 54.8%, DEFs c990b67a and 1ad04590; trials of release 1.6 with a hold margin of 8 ps gave 55.0% and 54.7%
     - +100.3, +26.5
     - 0
     - +11.8, +11.6
     - n/a
     - 0 (router)
     - 4,434, 4,451
     - n/a
   * - order-rec-2
     - 6069993
     - logic, layout, timing and deck checks of each release with --record, side by side in two worktrees: 22 of 22 passed each; arrival at the port registers 207.6 and 221.6 ps
     - +125.8, +63.1 (sign-off)
     - 0
     - +11.2, +11.8 (sign-off)
     - n/a
     - 0 (router), 0 (deck)
     - 4,434, 4,451
     - n/a
   * - release-1.5f
     - 593d229
     - make signoff in a fresh clone, one command (42 min, exit 0): three layouts, release 1.3's DEF at its checksum, releases 1.5 and 1.6 side by side, SIGNOFF PASS on both (30 checks each) with netlist runs, own checks and hand-offs; then --release on each alone: SIGNOFF PASS, pending empty (618 s and 669 s)
     - +125.8, +63.1 (sign-off)
     - 0
     - +11.2, +11.8 (sign-off)
     - n/a
     - 0 (router), 0 (deck)
     - 4,434, 4,451
     - 29,267, 29,690
   * - ci-dry-14
     - 86f59ab
     - CI in a clean clone with an empty home folder, beside the hand-offs of release-1.5f: exit 0 in 514 s, four groups
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records: ``synth-1.rst``, ``place-2.rst``, ``cts-2.rst``, ``route-5.rst``,
``signoff-full-1.rst``, ``ir-1.rst``, ``bench-1.rst``, ``outline-1.rst``,
``signoff-final.rst``, ``bench-2.rst``, ``closure-1.rst``, ``release-1.0.rst``,
``eco-1.rst``, ``release-1.1.rst``, ``procedures-1.rst``,
``masks-1.rst``, ``metal-1.rst``, ``release-1.2.rst``, ``grade-screen-1.rst``,
``grade-ir-1.rst``, ``grade-full-1.rst``, ``grade-route-2.rst``,
``grade-handoff-3.rst``, ``loc-period-bad-1.rst``, ``release-1.3.rst``,
``lp-1.rst``, ``release-1.4-rc1.rst``, ``release-1.4.rst``, ``mend-1.rst``,
``model-1.rst``, ``release-1.5.rst``, ``model-2.rst``, ``order-1.rst``.
``signoff.csv`` holds the figures that the last whole sign-off of each
configuration recorded: signoff-closure for ``srob``, which release-1.0
matched, eco-full-1 for ``srob-eco``, metal-full-1 for ``srob-metal`` and grade-full-2
for ``srob-1g``, lp-full-3 for ``srob-1g-lp``, and order-full-1 and
order-1g-full-1 for ``srob-mend`` and ``srob-1g-lp-mend``, with the bench
figures renewed by order-bench-record-1 and the logic, layout and timing
figures by order-rec-2. The ``--record`` of grade-full-2 wrote the other rows again,
rounded to six figures, and the record checks of release-1.3 passed on them.
``release-1.0-paths.txt`` holds
the worst setup and hold path of each mode in release-1.0, and
``release-1.1-paths.txt``, ``release-1.2-paths.txt``, ``release-1.3-paths.txt``,
``release-1.4-paths.txt``, ``release-1.5-paths.txt`` and
``release-1.6-paths.txt`` those of release-1.1, release-1.2, release-1.3,
lp-full-3 and release-1.5f (releases 1.5 and 1.6), written by
``scripts/signoff_paths.py``.
