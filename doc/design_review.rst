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
missed) or minor. A covering test marked planned has not run yet, and the
column is updated when its run is recorded.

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
     - ``test=order``, pipeline model
     - planned
   * - R2
     - The acknowledge arrived in the cycle in which a store to the same line
       merged at R4. The commit read the slot before the merge write landed,
       and the store's bytes were lost.
     - blocks
     - The commit read is granted only with no merge of its entry in R4 to R7.
     - ``test=merge``, pipeline model
     - planned
   * - R3
     - A clear queued for way 0 ran after the device had evicted X and
       allocated Z into way 0. It wiped Z, and the next store to Z passed with
       no invalidation.
     - blocks
     - A clear carries its tag and writes only if the way still holds it,
       valid. A bank serves notices and clears in arrival order, an entry
       commits after its clear, and an evict of an invalid way is ignored.
     - ``test=notices``, message model
     - planned
   * - R4
     - With one egress credit left, a store reserved it at R0 and a commit then
       spent it, so the store reached R4 with no credit.
     - blocks
     - An allocating store keeps its reserved credit until its commit leaves,
       and a merge returns its credit at R4 (specification, Reservation
       rules).
     - ``test=credits1``, ``test=credits2``
     - planned
   * - R5
     - A polled flag kept a store to X in flight every cycle, so the allocate
       notice for X never went in and every notice behind it waited forever.
     - blocks
     - R0 releases nothing while an allocate notice waits, and the pause is
       bounded (specification, Allocate wait).
     - liveness in both models, ``test=notices`` with a hot line
     - planned
   * - R6
     - A flit taken at the ingress was due at the payload macros in the cycle
       of a merge write, which needs the same write ports.
     - blocks
     - The ingress write stage holds in the merge's R7 and the skid buffer
       keeps the flit. ``ing_ready`` falls from the decision at R4.
     - ``test=merge`` with a merge in every flit phase
     - planned
   * - R7
     - A replay of a released store landed in its free slot and was released
       again after store 129, over newer data.
     - blocks
     - Headers outside the window are dropped and counted as replays
       (interface, Window rule, now 9 bits as in R20).
     - ``test=replay``
     - planned
   * - R8
     - In a core reset alone the fabric returned credits and acknowledges were
       taken while the logic was in reset. Ready outputs from synchronous-reset
       flops stayed high for one more edge.
     - blocks
     - Every inbound channel has a ready or receiver-granted credits. Ready
       and credit outputs are forced low as the reset asserts, and the
       neighbours' duties are stated (interface, Resets of one domain alone).
     - ``test=resets``
     - planned
   * - R9
     - In capture ``scan_en`` is low, so an input boundary cell loaded its pin
       instead of the launch value in ``WP_INTEST``. Output cells did the same
       in ``WP_EXTEST``.
     - blocks
     - Input cells take ``scan_en | (scan_mode & WP_INTEST)`` as scan enable
       and output cells ``scan_en | (scan_mode & WP_EXTEST)``, with no
       multiplexer in the port paths.
     - netlist simulation of a launch-on-capture pattern in both wrapper modes
     - not built
   * - R10
     - The device acknowledged an invalidation for X while its fill of X was
       outstanding. The store committed and the fill then installed old data.
     - blocks
     - Device rule: with a fill outstanding it acknowledges only after the
       fill returns, and drops that fill (interface, Device port).
     - message model, bench device model with fill latency in
       ``test=random``
     - planned
   * - R11
     - With a registered ready the block learned of an invalidation transfer a
       cycle late and sent tag 3 twice. The second acknowledge committed a
       reallocated entry early.
     - blocks
     - The invalidation channel uses credits granted by the device.
     - ``test=random`` with credits returned at random, one transfer per tag
     - planned
   * - R12
     - A notice taken at the boundary could be overtaken by a lookup of its line
       before it reached the bank, so the device could read X before the filter
       held it.
     - blocks
     - The notice channel uses credits. A notice's credit returns only once it
       is written with its line's window clear, and the device reads X only
       after that.
     - ``test=notices``, pipeline model
     - planned
   * - R13
     - The device held its acknowledges until its allocate completed, while the
       allocate waited for an entry that needed one of them.
     - blocks
     - Device rule: invalidations and acknowledges never wait for notices.
     - message model
     - planned
   * - R14
     - Rate and latency measured in the power run, with half the stores
       hitting, would have measured the bench's device model.
     - degrades
     - The workload run prints both figures from a phase with no hits, then runs
       the half-hit phase between two figure lines for power.
     - ``test=workload``
     - planned
   * - R15
     - Filter pairs in one row beside the payload pairs and the egress strip
       needed 170.3 um of 174 um, and 188 um with row halos.
     - degrades
     - Filter banks as a 2 x 2 block in the south-centre, payload in the
       south-east, bands derived with halos (specification, Macro placement).
     - floorplan check, first placement run
     - planned
   * - R16
     - Flop and hold-buffer counts were low, so the outline would have been too
       small.
     - minor
     - Estimates raised. The outline is fixed at RTL freeze from the area after
       scan insertion with a hold allowance.
     - first synthesis and placement runs
     - planned
   * - R17
     - The port budgets left out setup and port-register skew.
     - minor
     - Budgets recomputed (specification, Ports).
     - ``signoff run --early``, placed timing
     - planned
   * - R18
     - R4 was named the longest stage, but R3 (macro read, bank select, parity,
       hit) is longer, at about 600 ps at SS.
     - minor
     - R3 is budgeted and reported first (specification, Stages).
     - placed timing at SS
     - planned
   * - R19
     - A credit is out for at least ten cycles, so fewer than four fabric
       credits cannot carry one store every three cycles.
     - minor
     - The minimum depth of four is stated (interface, Egress).
     - ``test=credits4``
     - planned
   * - R20
     - With release stopped at store 0 and all slots full, the link may present
       store 128. An 8-bit distance of 128 reads as a replay, the store is
       dropped, and the head later waits for it forever.
     - blocks
     - 9-bit sequence numbers. Distance 0 to 127 is taken, 128 to 255 stalls
       and 256 to 511 is a replay (interface, Window rule).
     - ``test=replay`` with release stopped and the buffer full, reference
       model
     - planned
   * - R21
     - Evict X and allocate X were queued on one bank. A store to X hit before
       the evict was written and queued its clear behind the allocate, which
       waited for that entry while the entry waited for its clear.
     - blocks
     - Clears pass a waiting allocate notice on their bank, and the notice's
       filter read starts only after its wait (specification, Allocate wait).
     - ``test=notices``, message and pipeline models
     - planned
   * - R22
     - After a core reset alone, an acknowledge held back by a slow fill
       arrived with tag 3 while a new entry 3 waited, and committed that store
       while the device still held the line.
     - blocks
     - Device rule: when ``dev_ack_ready`` falls it discards unsent
       acknowledges and zeroes its credits, and it grants invalidation credits
       only after ``dev_ack_ready`` rises (interface, Device port).
     - ``test=resets`` with a fill outstanding at the reset
     - planned
   * - R23
     - After a core reset alone no egress signal showed the reset or the end of
       the filter clear, so the fabric could not tell when to grant its full
       depth again.
     - blocks
     - Registered output ``egr_active``, low from the reset until the clear
       ends. The fabric discards its credit state while it is low
       (interface, Egress).
     - ``test=resets``
     - planned
   * - R24
     - In serial access a boundary cell saw about 18 core edges for each
       ``tck`` cycle but only one shift, so it reloaded its pin or the core
       between shifts. A ``WS_EXTEST`` pattern lasted one core cycle.
     - blocks
     - Boundary cells are clocked through a gate that is open in functional,
       scan and at-speed modes and passes one pulse for each ``tck`` shift or
       capture in serial access (specification, Wrapper and boundary cells).
     - ``test=tap`` on RTL, netlist simulation of ``WS_EXTEST``
     - ``test=tap`` planned, netlist run not built

No finding was left without a fix. The stage and port figures behind R17 and
R18 are estimates until placed timing reports them.
