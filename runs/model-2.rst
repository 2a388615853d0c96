model-2: notices wait for the clears of their set
=================================================

A device that follows its rules can drop a line on an invalidation and then
allocate another line of the same set into the freed way. In releases 1.5 and
1.6 that allocate can be written before the clear of the entry that sent the
invalidation. It then finds the way still valid and sets ``ERROR`` bit 3. The
RTL mend makes a notice note, when it is sampled into the notice queue, every
pending-table entry of its filter set whose clear has been requested and not
started. The notice starts its read only after each noted clear has started,
and while it waits the clear select takes a noted clear first.

Both models carry the mend as ``FIX_CLEAR_BEFORE_NOTICE`` (true). False
restores the arbitration of release 1.5. Every line of both models is in the
one filter set, so a notice notes every clear that is requested and not started.

- In the message model a clear leaves the bank queue as it starts. The clears
  a notice noted are therefore the clears still queued ahead of it, and the
  mend adds no state.
- In the pipeline model each queued notice holds one bit for each entry. The
  bits are set at the push from the entries whose clear waits, and a bit is
  cleared in every notice when that clear starts.

The allocate check is now standing in both models (``allocate over a valid
way``), and the probe switch ``CHECK_ALLOCATE_OVER_VALID`` is removed. The
evict check (``evict of another line``, bit 2) was already standing in both.
The pipeline model makes one exception for parity. A lookup with a parity
error can hit a way that does not hold its line, and the entry's clear then
reads that way, or reads the line's own way before the allocate of the line
has written it. A line the device later drops on that entry's invalidation
stays valid with no clear to remove it, so bit 3 can follow bit 4 with no
device fault. The model marks a way when the device drops its line while no
waiting or started clear of an entry of that line and way will remove it, and
the check accepts a valid way only if it is marked. The pass probe
``PARITY_HITS:false`` runs the pipeline model with no parity error and no
exception.

Two bounds of the wait are checked, and each has a trace probe that sets it
below the largest wait the model reaches:

- message model: a queued notice has at most ``NOTED_LIMIT`` (2, one for each
  entry) clears ahead of it;
- pipeline model: a notice waits at most ``NOTED_WAIT_LIMIT`` (3, which is
  2 x ``ENTRY_COUNT`` - 1) cycles with the bank free for its noted clears. A
  clear in progress is never noted.

Results
-------

The runs were made on the working tree at commit 19eebeb with the model
changes of this run, four threads, with other jobs on the machine (load
average 2 to 4)::

    make model MODEL_DIR=build/model2
    model srob_messages: No error found. 6541844 states, 31948622 rules fired in 122s.
    model srob_pipeline: No error found. 2090938 states, 8862382 rules fired in 140s.

.. list-table:: Model runs, four threads
   :header-rows: 1

   * - model
     - before, model-1
     - before, same day as model-2
     - model-2
   * - message model
     - 7,301,940 states, 145 s
     - 7,301,940 states, 127 s
     - 6,541,844 states, 122 s
   * - pipeline model
     - 1,999,024 states, 178 s
     - 1,999,024 states, 117 s
     - 2,090,938 states, 140 s

The "same day" column is the committed models run on this machine before the
change. The message model loses states because the mend takes away orders of
a clear and a notice.

``make model-faults MODEL_DIR=build/model2`` gave a trace for each of its 24
faults (paths shortened)::

    fault srob_messages:FIX_WINDOW:false: Assertion failed: ...: a new store was dropped as a replay or duplicate
    fault srob_messages:CLEAR_PASSING:0: deadlock
    fault srob_messages:FIX_MATCH_UNTIL_GRANT:false: Assertion failed: ...: a write overtook an older pending store
    fault srob_messages:FIX_CLEAR_TAG:false: invariant "a line the filter misses is not held by the device" failed
    fault srob_messages:FIX_NOTICE_CREDIT:false: invariant "a line the device holds is current in the fabric" failed
    fault srob_messages:FIX_FILL_ACK:false: invariant "a line the filter misses is not held by the device" failed
    fault srob_messages:FIX_ACK_INDEPENDENT:false: deadlock
    fault srob_messages:DEFER_ACK_FROM_NOTICE:true: deadlock
    fault srob_messages:FIX_CREDIT_HOLD_BACK:false: Assertion failed: ...: the device installed a stale line
    fault srob_messages:FIX_HOLD_INVALIDATION:false: invariant "a line the filter misses is not held by the device" failed
    fault srob_messages:FIX_HOLD_PAST_POP:false: invariant "a line the filter misses is not held by the device" failed
    fault srob_messages:FIX_NO_READ_AFTER_INV:false: invariant "a line the filter misses is not held by the device" failed
    fault srob_messages:FIX_CLEAR_BEFORE_NOTICE:false: Assertion failed: ...: allocate over a valid way
    fault srob_pipeline:FIX_MATCH_UNTIL_GRANT:false: Assertion failed: ...: a write to a line left ahead of an older pending store
    fault srob_pipeline:FIX_GRANT_AFTER_MERGE:false: invariant "an idle line holds the youngest bytes" failed
    fault srob_pipeline:FIX_ENTRY_KEEPS_CREDIT:false: R4 found its reserved credit taken
    fault srob_pipeline:FIX_RELEASE_PAUSE:false: invariant "nothing is released while the allocate at the head waits" failed
    fault srob_pipeline:FIX_WAIT_OLD_ONLY:false: deadlock
    fault srob_pipeline:FIX_HOLD_INVALIDATION:false: Assertion failed: ...: the device installed a stale line
    fault srob_pipeline:FIX_HOLD_PAST_POP:false: Assertion failed: ...: the device installed a stale line
    fault srob_pipeline:FIX_CLEAR_PASSES_WAIT:false: Assertion failed: ...: a notice waited past its noted clears
    fault srob_pipeline:FIX_CLEAR_TURNS:false: invariant "a ready notice leaves the head within the bank cycle bound" failed
    fault srob_pipeline:FIX_CLEAR_BEFORE_NOTICE:false:LINE_COUNT:3: Assertion failed: ...: allocate over a valid way
    fault srob_pipeline:CREDIT_HOLD_BACK:0: Assertion failed: ...: the device installed a stale line

``FIX_CLEAR_PASSES_WAIT:false`` gave a deadlock in model-1. The clear that the
waiting allocate needs is now also one it noted, and the bound of the noted
wait fails before the deadlock is reached.

The message model's new trace is short. The device allocates line 0 into way
0, and the allocate is written. A store to line 0 then hits way 0 while the
notice credit is still owed, so its entry holds the invalidation and queues its
clear. The credit and then the invalidation reach the device, which drops line
0 before its read and allocates line 1 into way 0. The bank serves that
allocate ahead of the queued clear, finds way 0 valid with line 0 and sets bit
3.

The pipeline model cannot reach the fault at its own two lines (a run with the
switch false explored all 2,000,324 states with no error). The allocate must
be for a line other than the dropped one, and another clear must start after
the dropping entry is made, or the notice never gets its turn ahead of that
entry's clear. With two lines and two entries the model finds no such clear,
so ``model/model.mk`` now takes more than one constant for a fault, and this
fault runs at three lines (4,052,311 states, 43 s). In its trace a store to line 1
takes way 0 through a parity hit, and a store to line 0 hits way 0. The clear
of the parity entry starts first and gives the notices their turn. The device
drops line 0 on the second entry's invalidation and allocates line 2 into way
0, whose read finds line 0 still valid. At three lines with no parity error the
fault gave no trace either (3,280,620 states, 248 s, one-off run), because the
other clear then needs a third entry.

``make model-probes MODEL_DIR=build/model2``::

    probe srob_messages:NOTED_LIMIT:1: trace as expected, invariant "a notice waits for no more clears than there are entries" failed
    probe srob_pipeline:NOTED_WAIT_LIMIT:1: trace as expected, Assertion failed: ...: a notice waited past its noted clears
    probe srob_pipeline:CREDIT_HOLD_BACK:1: no error, as expected (1425978 states)
    probe srob_messages:CLEAR_PASSING:1: no error, as expected (6467604 states)
    probe srob_messages:FIX_WAIT_OLD_ONLY:false: no error, as expected (6541844 states)
    probe srob_pipeline:PARITY_HITS:false: no error, as expected (470040 states)

A first probe run listed ``NOTED_WAIT_LIMIT:2`` as a trace probe and failed on
it with no error (2,090,938 states). The pipeline model reaches a wait of two
bank cycles but never three, so the probe was set to 1.

One-off checks
--------------

These were run from copies of the models in ``build/model2/quick`` and are not
part of the make targets:

- The mend at three lines, with the liveness properties taken out: 20,883,174
  states, no error, 280 s. With them the run did not end within 600 s.
- A device that names the other way in its evict notice sets bit 2 in both
  models (``evict of another line``, traces at 4,259 and 8,303 states).
- With the priority of noted clears taken out of the clear select, both models
  explore the same states as with it and find no error.

Not checked
-----------

- The pipeline model shows the mend only at three lines, and there only for
  safety. The liveness property "every allocate notice is written" was not
  checked at three lines.
- Neither model can tell the priority of noted clears (one-off check above).
  With two entries a clear that is not noted would have to start twice while
  a noted one waits, and its entry cannot be freed and made again in that
  time, so no fault shows the priority.
- The pipeline model does not reach the third cycle of the noted-wait bound,
  so that bound is checked but is not shown to be exact.
- Lines of other sets and banks are not modelled, so the set compare of the
  note is not checked. A notice that noted too few clears would show only as a
  bit 3 trace within the one set.
- In the pipeline model bit 3 is still accepted on a way that a parity hit left
  valid.
