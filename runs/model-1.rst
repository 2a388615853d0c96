model-1: the protocol models of the allocate wait
=================================================

The two Murphi models of releases 1.5 and 1.6 (commit f6fff10, with the
probe target of ``model/model.mk`` added after it) ran with four threads on
a machine that also ran the first ten minutes of run release-1.5b::

    make model
    model srob_messages: No error found. 7301940 states, 37331182 rules fired in 145s.
    model srob_pipeline: No error found. 1999024 states, 8543300 rules fired in 178s.

``make model-faults`` gave a trace for each of its 22 faults, for example::

    fault srob_messages:FIX_CREDIT_HOLD_BACK:false: Assertion failed: ...: the device installed a stale line
    fault srob_messages:FIX_NO_READ_AFTER_INV:false: invariant "a line the filter misses is not held by the device" failed
    fault srob_pipeline:FIX_WAIT_OLD_ONLY:false: deadlock
    fault srob_pipeline:FIX_HOLD_PAST_POP:false: Assertion failed: ...: the device installed a stale line
    fault srob_pipeline:FIX_CLEAR_PASSES_WAIT:false: deadlock
    fault srob_pipeline:FIX_CLEAR_TURNS:false: invariant "a ready notice leaves the head within the bank cycle bound" failed
    fault srob_pipeline:CREDIT_HOLD_BACK:0: Assertion failed: ...: the device installed a stale line

``make model-probes`` runs switches that are no fault of the design. Two must
give a trace and three must pass::

    probe srob_messages:CHECK_ALLOCATE_OVER_VALID:true: trace as expected, ...: allocate over a valid way
    probe srob_pipeline:CHECK_ALLOCATE_OVER_VALID:true: trace as expected, ...: allocate over a valid way
    probe srob_pipeline:CREDIT_HOLD_BACK:1: no error, as expected (1343876 states)
    probe srob_messages:CLEAR_PASSING:1: no error, as expected (7234740 states)
    probe srob_messages:FIX_WAIT_OLD_ONLY:false: no error, as expected (7301940 states)

The message model's trace of the valid-way check is short: a store to line 1
hits, the device takes the invalidation and drops line 1, and allocates line 0
into the same way before its acknowledge has reached the block. The allocate
is served while the filter still holds line 1 there, which sets ``ERROR`` bit
3 with no device fault. The design keeps it (design review N13), and the
interface note now says that bit 3 alone does not show a device fault.

One cycle of credit hold-back is enough in the pipeline model, and the design
keeps two for one edge of margin. A clear that passes the allocate alone no
longer deadlocks with two notice credits, so the rule that a clear passes
every notice rests on the earlier three-credit model. Counting held entries
in the wait changes no state in the message model, which does not reach that
case, so only the pipeline model shows the deadlock.

The probe target's bad input, a trace expected from a switch that passes and
a pass expected from one that fails, stopped it with exit 2::

    probe srob_messages:FIX_WAIT_OLD_ONLY:false: expected trace, got exit 0, ...
    probe srob_pipeline:FIX_CLEAR_TURNS:false: expected pass, got exit 1, ...
