..
   ==========================================================================
   05_ta_history.rst                Backward steps near a full buffer
   ==========================================================================

###############################################
Runs 08 and 09: a second backward step
###############################################

1 Failing case
==============

Reasoning over the layer-buffer rules showed a case that no run drove. With START_LEVEL at its largest (440), the fill
runs near the ready limit of 444 unread samples, so only about 68 samples behind the read pointer are still in memory.
A backward step of 64 leaves about 504 unread, and only about 8 older samples intact. The kept history then still
allowed a second step of 64, which replayed words that the write side had already overwritten.

The limits run gained a directed check (commit c06643b): full buffers at START_LEVEL 440, then two steps of -64 at
successive Run boundaries. On the frozen RTL it failed.

::

    FAIL  bench        12 of 13 items passed
            fail run/test=limits: BENCH FAIL: 12 errors in test limits
    event 10 (kind 4): no frame in 1837 to 1847 explains the output
    limits: 486 chain samples differ from the model
    STATUS.TA_CLAMPED 0 at frame 1863, model 1

2 Fix
=====

The kept history is now also at most 512 less the largest count of samples accepted and not yet read (commit
32e21d1). The layer reader registers each buffer's room every cycle and compares the step with both backward bounds
side by side, so no new minimum sits on the clamp path. The specification (section 4.1) and the reference model state
the rule, and the model has a check of its own for it. The same work found that the ready count takes a step three
unheld edges after its boundary, which the RTL always did; the specification now says so, and the bench's ready check
follows it.

3 Result
========

The following table compares the runs before and after the change.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Bench runs passing              8 of 9          9 of 9
Mutants, all / control          93% / 100%      93% / 100%
Placed WNS (ps)                 +33.1           +33.2
Sign-off verdict                PASS (06)       PASS (08, 09)
SS setup slack (ps)             +24.8           +37.5 (09)
Hold slack, worst corner (ps)   +7.8            +4.8 (09)
==============================  ==============  ==============
