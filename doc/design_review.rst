Stockerau-ROB design review
===========================

Stockerau-ROB puts link stores back in order, checks them against the device's
snoop filter and writes lines to the fabric. Before design work its plan was
read against the requirements, and every fault below was shown with a concrete
case. R1 to R19 come from the first reading and R20 to R24 from a second one.
No finding came from a run. The fixes are now in the Stockerau-ROB
specification and the Stockerau-ROB interface note, and sections named below
are theirs.

Severity is one of: blocks (function or sign-off fails), degrades (a target is
missed) or minor. The state column gives the result of the covering runs as
recorded in ``runs/`` and ``doc/verification.rst``. The models are the two
Murphi models of ``make model``, and each counterexample named there is shown by
``make model-faults`` with that fix switched off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 14 6

   * -
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Entry E of line X was acknowledged and stopped matching while its commit
       waited for R5. A younger store to X passed and left first, and E then
       overwrote its bytes.
     - blocks
     - An entry matches until its commit read is granted, R0 holds releases
       for a waiting commit, and entries of one line commit in allocation
       order (specification, Commit rules).
     - ``test=merge`` (acknowledge during a hot-line backlog); both models (counterexample with the fix off)
     - passes
   * - R2
     - The acknowledge arrived in the cycle in which a store to the same line
       merged at R4. The commit read the slot before the merge write landed,
       and the store's bytes were lost.
     - blocks
     - The commit read is granted only with no merge of its entry in R4 to R7.
     - ``test=merge`` (acknowledge in the merge cycle, merges in R5 to R7); pipeline model
     - passes
   * - R3
     - A clear queued for way 0 ran after the device had evicted X and
       allocated Z into way 0. It wiped Z, and the next store to Z passed with
       no invalidation.
     - blocks
     - A clear carries its tag and writes only if the way still holds it,
       valid. Clears are served ahead of notices, notices in arrival order, an entry
       commits after its clear, and an evict of an invalid way is ignored.
     - ``test=notices`` (clear against evict and allocate, both orders); message model
     - passes
   * - R4
     - With one egress credit left, a store reserved it at R0 and a commit then
       spent it, so the store reached R4 with no credit.
     - blocks
     - An allocating store keeps its reserved credit until its commit leaves,
       and a merge returns its credit at R4 (specification, Reservation
       rules).
     - ``test=credits1``, ``test=credits2``, ``test=credits4``; pipeline model
     - passes
   * - R5
     - A polled flag kept a store to X in flight every cycle, so the allocate
       notice for X never went in and every notice behind it waited forever.
     - blocks
     - R0 releases nothing while an allocate notice waits, and the pause is
       bounded (specification, Allocate wait).
     - ``test=notices`` (hot line while its allocate waits); pipeline model, as liveness and as an invariant
     - passes
   * - R6
     - A flit taken at the ingress was due at the payload macros in the cycle
       of a merge write, which needs the same write ports.
     - blocks
     - The ingress write stage holds in the merge's R7 and the skid buffer
       keeps the flit. ``ing_ready`` falls from the decision at R4.
     - ``test=merge`` (merge writes in every flit phase)
     - passes
   * - R7
     - A replay of a released store landed in its free slot and was released
       again after store 129, over newer data.
     - blocks
     - Headers outside the window are dropped and counted as replays
       (interface, Window rule, now 9 bits as in R20).
     - ``test=replays`` (replay of a freed slot, counters read over AXI)
     - passes
   * - R8
     - In a core reset alone the fabric returned credits and acknowledges were
       taken while the logic was in reset. Ready outputs from synchronous-reset
       flops stayed high for one more edge.
     - blocks
     - Every inbound channel has a ready or receiver-granted credits. Ready
       and credit outputs are forced low as the reset asserts, and the
       neighbours' duties are stated (interface, Resets of one domain alone).
     - ``test=resets`` (each reset alone in mid-traffic, access in the first cycle after); netlist X run (outputs low during a core reset)
     - passes
   * - R9
     - In capture ``scan_en`` is low, so an input boundary cell loaded its pin
       instead of the launch value in ``WP_INTEST``. Output cells did the same
       in ``WP_EXTEST``.
     - blocks
     - Input cells take ``scan_en | (scan_mode & WP_INTEST)`` as scan enable
       and output cells ``scan_en | (scan_mode & WP_EXTEST)``, with no
       multiplexer in the port paths.
     - ``test=tap`` at RTL (both wrapper modes with ``scan_mode`` high in a capture window); ``loc-netlist`` on the final netlist, zero-delay and on the layout's delays at SS and FF (release-1.0)
     - passes
   * - R10
     - The device acknowledged an invalidation for X while its fill of X was
       outstanding. The store committed and the fill then installed old data.
     - blocks
     - Device rule: with a fill outstanding it acknowledges only after the
       fill returns, and drops that fill (interface, Device port).
     - ``test=notices`` (invalidations while fills are outstanding); message model
     - passes
   * - R11
     - With a registered ready the block learned of an invalidation transfer a
       cycle late and sent tag 3 twice. The second acknowledge committed a
       reallocated entry early.
     - blocks
     - The invalidation channel uses credits granted by the device.
     - every run checks at most one invalidation for each credit; ``test=random`` grants 1 to 4 credits
     - passes
   * - R12
     - A notice taken at the boundary could be overtaken by a lookup of its line
       before it reached the bank, so the device could read X before the filter
       held it.
     - blocks
     - The notice channel uses credits. A notice's credit returns only once it
       is written with its line's window clear, and the device reads X only
       after that.
     - ``test=notices``; message model
     - passes
   * - R13
     - The device held its acknowledges until its allocate completed, while the
       allocate waited for an entry that needed one of them.
     - blocks
     - Device rule: invalidations and acknowledges never wait for notices.
     - message model (deadlock with the fix off); the bench device acknowledges whatever its notices do
     - passes
   * - R14
     - Rate and latency measured in the power run, with half the stores
       hitting, would have measured the bench's device model.
     - degrades
     - The workload run prints both figures from a phase with no hits, then runs
       the half-hit phase between two figure lines for power.
     - ``test=workload`` (no-hit phase figures, then the half-hit power window)
     - passes, 3.0 cycles per store and 8 cycles
   * - R15
     - Filter pairs in one row beside the payload pairs and the egress strip
       needed 170.3 um of 174 um, and 188 um with row halos.
     - degrades
     - Filter banks as a 2 x 2 block in the south-centre, payload in the
       south-east, bands derived with halos (specification, Macro placement).
     - floorplan check in CI; run place-2
     - passes with filter and payload blocks abutted
   * - R16
     - Flop and hold-buffer counts were low, so the outline would have been too
       small.
     - minor
     - Estimates raised. The outline is fixed at RTL freeze from the area after
       scan insertion with a hold allowance.
     - runs synth-1 and cts-2
     - measured: 23,978 cells, 1,843 hold buffers
   * - R17
     - The port budgets left out setup and port-register skew.
     - minor
     - Budgets recomputed (specification, Ports).
     - early sign-off run in CI; run signoff-full-1 (port skew 14.6 ps)
     - passes
   * - R18
     - R4 was named the longest stage, but R3 (macro read, bank select, parity,
       hit) is longer, at about 600 ps at SS.
     - minor
     - R3 is budgeted and reported first (specification, Stages).
     - run signoff-full-1 (setup +88 ps at SS in every mode)
     - timing met; the R3 stage is not reported on its own
   * - R19
     - A credit is out for at least ten cycles, so fewer than four fabric
       credits cannot carry one store every three cycles.
     - minor
     - The minimum depth of four is stated (interface, Egress).
     - ``test=credits4``; ``test=workload`` at full rate
     - passes
   * - R20
     - With release stopped at store 0 and all slots full, the link may present
       store 128. An 8-bit distance of 128 reads as a replay, the store is
       dropped, and the head later waits for it forever.
     - blocks
     - 9-bit sequence numbers. Distance 0 to 127 is taken, 128 to 255 stalls
       and 256 to 511 is a replay (interface, Window rule).
     - ``test=order`` (all slots full, head + 128 stalls); message model
     - passes
   * - R21
     - Evict X and allocate X were queued on one bank. A store to X hit before
       the evict was written and queued its clear behind the allocate, which
       waited for that entry while the entry waited for its clear.
     - blocks
     - Clears pass a waiting allocate notice on their bank, and the notice's
       filter read starts only after its wait (specification, Allocate wait).
     - ``test=notices`` (evict and allocate of X on a busy bank with a hit on X); both models
     - passes
   * - R22
     - After a core reset alone, an acknowledge held back by a slow fill
       arrived with tag 3 while a new entry 3 waited, and committed that store
       while the device still held the line.
     - blocks
     - Device rule: when ``dev_ack_ready`` falls it discards unsent
       acknowledges and zeroes its credits, and it grants invalidation credits
       only after ``dev_ack_ready`` rises (interface, Device port).
     - ``test=resets`` with the device rule after a core reset; a rule on the device, which the block cannot check
     - rule stated, bench device keeps it
   * - R23
     - After a core reset alone no egress signal showed the reset or the end of
       the filter clear, so the fabric could not tell when to grant its full
       depth again.
     - blocks
     - Registered output ``egr_active``, low from the reset until the clear
       ends. The fabric discards its credit state while it is low
       (interface, Egress).
     - ``test=resets`` (``egr_active`` low through reset and clear, fabric grants its depth after)
     - passes
   * - R24
     - In serial access a boundary cell saw about 18 core edges for each
       ``tck`` cycle but only one shift, so it reloaded its pin or the core
       between shifts. A ``WS_EXTEST`` pattern lasted one core cycle.
     - blocks
     - Boundary cells are clocked through a gate that is open in functional,
       scan and at-speed modes and passes one pulse for each ``tck`` shift or
       capture in serial access (specification, Wrapper and boundary cells).
     - ``test=tap`` (973 boundary cells hold between shifts); ``ws-extest-netlist`` on the final netlist, replaying ``procedures/ws_extest.svf`` (release-1.0)
     - passes

No finding was left without a fix, and every covering run passes. The
launch-on-capture run of R9 loads 16 random patterns a mode in ``WP_INTEST``
and ``WP_EXTEST``, gives two ``clk_core`` edges 1.111 ns apart and compares
every scan flop and output pin with the RTL loaded by name from the chain
list. The ``WS_EXTEST`` run of R24 shifts three patterns through all 973
boundary cells through the TAP and checks 3,178 ``tdo`` bits and every output
pin after each Update-DR. Both fail on a net of the netlist held at a constant
(``doc/verification.rst``, Netlist runs of our own).

Review of the 1 GHz grade
-------------------------

The plan's section on the 1 GHz grade (release 1.3) and its limits were read
against the requirements and release 1.2's figures before the grade was built.
G1 to G5 were found there, and each fix is in the Stockerau-ROB specification,
section 1 GHz grade (release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 14 6

   * -
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - The floorplan script places the south pins from the filter block's
       left edge, the west pins under the header pair and each egress byte
       group on its payload row, so a macro moved for a path class moves up to
       96 pins and the frozen pin comparison with release 1.2 fails.
     - blocks
     - The grade places its pins from release 1.2's pin shapes
       (``grade/pins_release_1.2.txt``), whatever the macros' places.
     - the frozen check against release 1.2's final DEF (ports, pins, pin
       order, outline) in grade-full-2; ``grade-check-floorplan`` in CI;
       ``make grade-abstract``
     - passes
   * - G2
     - At 1 GHz release 1.2's grid would drop about 1.75% (VDD) and 1.40%
       (VSS), and the drop ahead of the bumps grows to 0.91% and 1.27%, so the
       sums exceed 2.4%.
     - blocks
     - The block holds 1.48% on VDD (locked) and 1.13% on VSS (our own check),
       and M6 and M7 carry more of the current under the same bump sites
       (grade-ir-1).
     - the sign-off's ir check and ``make grade-ir-rails`` on its per-net
       report in grade-full-2
     - passes
   * - G3
     - Upsizing for 1 GHz leaves the 54% within one point that the floorplan
       check holds, since release 1.2 sits at 54.7%.
     - degrades
     - Timing by Vt first and sizing within the band, with the repair margins
       set for the grade (grade-route-2 to grade-route-4); the band stays.
     - the layout figures of the final layout (54.8%) and the floorplan check
       in CI
     - passes
   * - G4
     - Nothing held the clock insertion delay, so a new tree could clock the
       port registers 20 ps later and cost the top hold margin on ingress and
       part of the egress budget.
     - degrades
     - The mean ``clk_core`` arrival at the port registers stays within 10 ps
       of 213.1 ps at SS.
     - ``make grade-clock-arrival`` on the sign-off report of grade-full-2
     - passes
   * - G5
     - The netlist benches and the power workload ran at 1.111 ns, so a
       1,050 ps capture path passed a run called 1 GHz, and the power check
       fails a workload 11% off the SDC's period.
     - blocks
     - Every netlist bench takes its periods from make, the grade's design
       description runs the bench at 1.000 ns, and a launch-on-capture run at
       1.000 ns is shown failing on a capture path stretched past 1 ns.
     - the grade's netlist runs at 1.000 ns; ``loc-netlist-period-bad``; the
       sign-off's power check in grade-full-2
     - passes

Review of the power recovery
----------------------------

The plan's section on the power recovery of the 1 GHz grade (release 1.4) was
read against the requirements and release 1.3 as built, before the job was
started. P1 to P3 were found there, and each fix is in the Stockerau-ROB
specification, section Power recovery of the 1 GHz grade (release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 14 6

   * -
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - The clock-tree stage takes every macro clock pin off the tree and
       hangs it on a BUFx4 fed from the tree. With a gate in the wrapper it
       finds no register behind the gate, or hangs the macro pins on the
       ungated tree so that the gates drive nothing and the power stays near
       121 mW. An edit of the stage for every release moves releases 1.0 to
       1.3 off their DEFs.
     - blocks
     - A setting of release 1.4 only (``macro_clock_gates``) makes the stage
       take each gate's clock input off the tree in place of the pin, feed
       the gate from the tap after the tree is built and keep the BUFx4
       between gate and pin.
     - ``make lp-gate-fanout`` on the final DEF (each of the 24 gates drives
       its macro's buffer alone), seen failing on release 1.3's DEF and on a
       gate with a second load; ``power_mw`` of the sign-off (72.77 mW in
       lp-full-3); ``make released-layouts-check`` on the four released DEFs
     - passes
   * - P2
     - An ICGx1 into a 25 fF macro pin gives about 330 ps of slew at SS, and
       a tree balanced through the gates moves the macro inputs a buffer
       later, which costs thousands of hold buffers over the area left in the
       utilization band.
     - blocks
     - The gate drives the existing BUFx4, and is fed one level higher than
       release 1.3's buffer, from a branch of the tree's own level: a BUFx12f
       beside the level-2 tree buffer, fed from the net above it
       (``macro_clock_branch_buffer``). The macro pins come 1.9 ps earlier
       than release 1.3's on average at SS (from 37.8 ps earlier to 26.6 ps
       later) and the port registers 0.1 ps earlier (runs lp-route-1 to
       lp-route-7; the BUFx8 feed of lp-route-4 had them 14.4 ps late).
     - ``make lp-gated-paths`` (macro-pin arrival of both final layouts at SS
       and FF, and the worst read-data, macro-input and gate-enable paths,
       run lp-gated-1); the sign-off's clock slew (36.4 ps against 40.0 ps);
       hold buffers 2,611 against 3,456 and utilization 54.4% against 54.8%
       (release 1.3, runs lp-full-3 and lp-route-7); the enable screen in
       the plan
     - passes
   * - P3
     - The header read and write enables are decided in the access cycle
       through the fill bypass and the 128:1 multiplexers, so no flop holds
       them a cycle early and the only timing fix would add a cycle.
     - blocks
     - The header gates take a covering term of flops and shallow logic. The
       macro's enable pin keeps the exact condition, and each pin's
       ``enable |-> gate enable`` is proved.
     - ``make lp-gate-proof`` (24 of 24 proved) and ``make lp-shadow`` (12
       bench runs and the BIST), each seen failing on a wrong gate enable
       (run lp-proofs-1)
     - passes

Review of the allocate wait
---------------------------

Releases 1.2 to 1.4 stop release for every store while an allocate notice
stands at the head of the notice queue, whatever its line (N1). The plan's
section Allocate wait was rewritten for releases 1.5 and 1.6 and read against
the requirements and the rest of the plan. N2 to N6 were found in the first
form, which sent a started allocate back to wait on a lookup of its line and
stopped release after 32 cycles at the head. That form was not built. N7 to N12
were found in the second form, which is built, and N13 by its model runs. Each
fix is in the Stockerau-ROB specification, section Allocate wait, and in the
Stockerau-ROB interface note, section Snoop filter.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 14 6

   * -
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - N1
     - An allocate of a line that no store uses is sampled at edge N, and
       the last flit of a store to another line transfers at N+1. The write
       leaves 15 edges after it, and 1,500 stores against a device that
       allocates on every credit take 12.3 cycles each.
     - degrades
     - The notice waits only for pending entries of its own line, and stops
       release only while it does.
     - ``make mend-bench`` (notice_latency and notice_stream, also in the
       sign-off's notices run) on releases 1.5 and 1.6, and
       ``make mend-bench-old``, which releases 1.2 and 1.4 fail
     - passes
   * - N2
     - Stores of X released one in three keep a notice of X from ever
       finding a quiet window, so the 32-cycle stop holds release, and a
       store of another line with no hit leaves after 17 cycles.
     - degrades
     - No wait for stores of X at all. A store of X that misses passes, and
       each notice credit is held back two cycles so that its egress write
       leaves first.
     - notice_line_mix
     - passes
   * - N3
     - The models and the decisions they forced still describe the old
       stop.
     - blocks
     - The pipeline model takes the new rule with the credit and
       invalidation paths and a parity hit, and the message model the held
       credit and invalidations and the device's no-read rule.
     - ``make model`` (no error) and ``make model-faults`` (22 of 22 give
       their trace), run model-1
     - passes
   * - N4
     - No release carries the change, and the header read gate of release
       1.4 still takes ``~alloc_hold``: if that kept its old meaning, a
       store released under a waiting allocate would read no header.
     - blocks
     - Releases 1.5 and 1.6, each a patch with its own layout and sign-off.
       ``alloc_hold`` now carries the new stop in both the release term and
       the gate's covering term.
     - ``make mend-1g-gate-proof`` (24 of 24 pins) and the sign-offs of
       both releases
     - passes
   * - N5
     - Clears queued behind the last clear of X are left out of the pause
       bound.
     - minor
     - A ready notice takes turns with the clears, and release resumes when
       the last entry of X frees, before the notice starts.
     - notice_clears (each allocate's credit within one clear of its
       turn); notice_pending (the stop against the bound)
     - passes
   * - N6
     - A started allocate whose write is deferred by lookups sees no abort
       for a lookup after its planned write cycle.
     - minor
     - No abort in the form built.
     - none needed
     - closed
   * - N7
     - With a parity error on a way of X, a store of X hits and allocates
       just after the notice reaches the head. A level compare of the head
       line against the table then both waits for that entry and holds its
       invalidation for the notice's credit, which deadlocks.
     - blocks
     - Each entry of X belongs to the wait or is held, decided once in its
       R4 cycle by whether the notice then stood at the head.
     - notice_deferred (entries made three cycles before the head wait,
       those from two cycles before are held); the pipeline model's parity
       hit
     - passes
   * - N8
     - A store of X hits the way just written and allocates after the pop
       but before the credit is counted out. Its invalidation can reach the
       device on the credit's edge, which the device takes as before the
       credit, and the fill installs data without the store.
     - blocks
     - The hold lasts until the credit has been counted out to its output
       register, so the invalidation reaches the device at least two edges
       after the credit.
     - notice_deferred and notice_same_line; the pipeline model
     - passes
   * - N9
     - The plan's section on the model check lists the old decisions.
     - blocks
     - Rewritten from the new model runs.
     - ``make model``, runs model-1 and model-2
     - passes
   * - N10
     - The gate enable of release 1.4 names ``alloc_hold``, whose meaning
       changes.
     - blocks
     - As N4.
     - ``make mend-1g-gate-proof``
     - passes
   * - N11
     - The pause bound says release resumes 11 cycles after the last grant,
       after the pop, against "while such an entry is left".
     - minor
     - Release resumes 5 cycles after the last grant, when the entry has
       freed and the conflict register has cleared.
     - the bound in the specification
     - closed
   * - N12
     - The hold-back rests on the fabric ordering a write that left the
       egress ahead of the device's later read, with one edge to spare, and
       the plan does not cite the rule.
     - minor
     - Cited from the interface note's Egress section, and the edge gap is
       measured.
     - notice_same_line (egress write of a store that missed against the
       credit at the device)
     - passes
   * - N13
     - The device drops line L of way 0 on an invalidation and at once
       allocates X into way 0. A ready notice took turns even with clears
       requested before it was sampled, so the allocate could be written
       before the clear of L's entry, found the way valid and set ``ERROR``
       bit 3 with no device fault. Releases 1.0 to 1.4 serve every clear
       first and write that clear before the allocate.
     - degrades
     - A notice waits for the clears of its set requested before it was
       sampled, and the clear select takes those first. Other clears still
       take turns with a ready notice.
     - notice_way_reuse (also in the sign-off's notices run) and the hand
       mutant that takes the wait out; both models with the standing check
       of ``ERROR`` bits 2 and 3, run model-2
     - passes
