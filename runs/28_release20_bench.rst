..
   ==========================================================================
   28_release20_bench.rst           Release 2.0 signed off: clip_edges at any ratio
   ==========================================================================

#########################################################
Runs 51 to 58: Release 2.0 Signed Off, clip_edges Revised
#########################################################

1 Runs
======

Release 2.0 (runs/27_release20.rst) closed timing at 626 ps, but the bench's ``+test=clip_edges`` failed at 0.626 ns
on a count of its own held cases and held bench, gate simulation, coverage and mutants open. These runs found the
cause, revised the run's stimulus and signed the release off. The layout, RTL, constraints and flow are those of
1c2aae2. The following table lists the runs.

======  ==========  =============================================================================================
Run     Commit      Purpose and result
======  ==========  =============================================================================================
52a     0569a8f     ``clip_edges`` alone at every 2 ps from 0.600 to 0.700 ns, earlier stimulus: 29 of 51 fail
52b     0f354fe     the same sweep with the revised stimulus: 51 of 51 pass
53      0f354fe     every run at 0.600, 0.610, 0.626, 0.640, 0.660, 0.678 and 0.700 ns: 84 of 84 pass
51      dc121d7     ``signoff run --only lock,design,bench,coverage,mutants`` on the main folder: all pass
54      44dd718     release 1.4 built anew by ``make``, with the revised tb/carillon_tb.sv in its copy, judged by
                    ``signoff run --only bench,gatesim`` at 0.678 ns: 16 and 24 items pass
55      dc121d7     ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build folder
56      dc121d7     ``signoff run signoff/carillon.toml --release`` on the build of run 55
57      456d4a7     ``.ci/run`` in a fresh clone, empty HOME and build folder
58      75137e4     every run at every 2 ps from 0.600 to 0.700 ns: 612 of 612 pass
======  ==========  =============================================================================================

Runs 52 and 53 used ``scripts/bench_periods.py`` with one simulator thread a run, 12 or 13 runs at a time.

2 Cause
=======

The run's two holds that reach ``OUT_CLIP`` start after the edge that registers the interpolator outputs (phases 0
and 4 of the frame pair). A hold finds an increment pending on a chain only where that chain's output saturated in
the frame just registered, and the stream (a square wave of four samples with every seventh left out) repeats every
28 frames, in which each chain saturates at some frames only. The holds are planned 20 edges after the timed accesses
end, and those accesses come in whole ``hclk`` cycles, so the frame at which each hold lands follows the ratio of the
clocks. A print of every access of the held phase, added to a scratch copy of the bench, gave the following for
the two holds at both periods. The take edge of the first access in each hold comes from the fit (K = 11).

========  =======  =================  ==========================================  ========================
Period    Frame    First held edge    Accesses and their edges                    Counted
========  =======  =================  ==========================================  ========================
0.626 ns  11,729   47,634             read ``OUT_CLIP[0]`` taken at 47,651,       2 reads of ``[0]``;
                                      clear ``OUT_CLIP[1]`` 47,676 to 47,709,     ``[1]`` had no increment
                                      read ``[1]``, read ``[0]``                  pending (next at 48,057)
0.626 ns  11,808   48,790             read ``[2]`` taken at 48,809, clear         2 reads, 1 write, 1 read
                                      ``[3]``, read ``[3]``, read ``[2]``
0.678 ns  11,228   45,574             read ``[0]`` taken at 45,590, clear         2 reads, 1 write, 1 read
                                      ``[1]``, read ``[1]``, read ``[0]``
0.678 ns  11,303   46,714             read ``[2]`` taken at 46,733, clear         1 write, 1 read; ``[2]``
                                      ``[3]``, read ``[3]``, read ``[2]``         had none (next at 47,141)
========  =======  =================  ==========================================  ========================

So at 0.626 ns the write of the first hold left the case: its window lay inside the hold, but chain 1 had not
saturated in frame 11,729, and the run counted 5 reads and 1 write where it wants 2 writes. At 0.678 ns the second
hold's chain 2 had not saturated, which still left 2 writes and 4 reads. The sweep of run 52a also showed the
``HOLD_SEEN`` trials failing at 8 periods on a count of 1. Their hold leads were fixed by the trial's number, 5 to 13
edges after the address phase, while the take edge lies 11 or 12 edges after it by the address phase's offset. At
0.648 ns the fit put theta near 185 ps; three of the four reads with a lead of 9 had offsets above it, and all four
with a lead of 10 below it, so one read was taken at a first held edge.

3 Change
========

Commit 0f354fe changes ``tb/carillon_tb.sv`` alone (104 lines added, 7 removed against 09d967d). ``clip_edges``
keeps its 200 timed accesses, its capture, its eight phase holds and every check, message and minimum. After the
phase holds it places 56 holds by frame number, 28 after the interpolator's register edge and 28 after the
precoder's, five frames apart so that together they meet each frame of the period once, and reads and clears every
counter of the kind inside each. A hold that starts at another edge than the one planned fails the run. The 36
``HOLD_SEEN`` trials keep their accesses and rests, and each hold's lead is chosen at its address phase from the
offset: a read with a lead of 9 edges shows on which side of theta its offset lies, and where the side is known the
trial aims at whichever case has had fewer trials. The earlier leads are replaced, because the log shows that the new
ones reach every case at every period of the sweep. The run takes 9 s in place of 4 s, and its records stay within
the bench's limits (at most 15,651 frames at 0.600 ns, of 16,384).

4 Sweep
=======

The following table gives, for each period, the verdict of the earlier stimulus and the four counts of the clip
counters in a hold before a pending increment (before and after), then the four ``HOLD_SEEN`` counts (reads at a first
held edge and at the edge after it, clears at a realignment edge and at the first unheld edge after a hold). Every
run after the change passes. The counts are read from each run's log.

========  ======  ======================  ======================  ======================  ======================
Period    Before  Held reads PRE, OUT     Held writes PRE, OUT    Hold flag before        Hold flag after
========  ======  ======================  ======================  ======================  ======================
0.600 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         3 4 11 3                9 17 13 20
0.602 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         4 3 9 4                 6 21 10 16
0.604 ns  FAIL    10, 4 -> 130, 104       6, 0 -> 102, 80         8 3 9 5                 8 22 12 16
0.606 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         3 4 11 5                14 19 12 14
0.608 ns  FAIL    10, 1 -> 130, 101       6, 1 -> 102, 81         5 3 13 3                11 20 14 21
0.610 ns  FAIL    10, 3 -> 130, 103       6, 1 -> 102, 81         6 4 11 2                14 17 13 19
0.612 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         3 4 12 2                10 23 17 10
0.614 ns  FAIL    10, 1 -> 130, 101       6, 1 -> 102, 81         4 4 11 3                16 20 18 18
0.616 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         5 4 11 4                15 19 13 20
0.618 ns  FAIL    10, 1 -> 130, 101       6, 1 -> 102, 81         3 5 10 4                16 18 15 19
0.620 ns  pass    7, 6 -> 127, 106        5, 2 -> 101, 82         4 3 11 2                16 16 16 19
0.622 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         3 4 11 3                15 19 17 17
0.624 ns  FAIL    10, 2 -> 130, 102       6, 0 -> 102, 80         4 4 11 3                16 19 18 17
0.626 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         4 4 10 3                17 19 17 18
0.628 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         3 4 11 3                15 21 18 18
0.630 ns  pass    10, 2 -> 130, 102       6, 2 -> 102, 82         4 4 10 4                17 18 17 18
0.632 ns  FAIL    7, 5 -> 127, 105        5, 1 -> 101, 81         3 4 10 4                15 21 18 18
0.634 ns  pass    10, 2 -> 130, 102       6, 2 -> 102, 82         3 6 9 4                 16 18 17 16
0.636 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         3 4 12 2                17 19 18 18
0.638 ns  pass    7, 6 -> 127, 106        5, 2 -> 101, 82         4 5 10 3                18 18 17 17
0.640 ns  FAIL    7, 5 -> 127, 105        5, 1 -> 101, 81         5 2 12 2                19 17 18 18
0.642 ns  pass    10, 2 -> 130, 102       6, 2 -> 102, 82         5 2 12 3                16 20 17 18
0.644 ns  pass    10, 4 -> 130, 104       6, 2 -> 102, 82         3 6 10 2                18 17 18 18
0.646 ns  pass    10, 4 -> 130, 104       6, 2 -> 102, 82         2 4 10 4                17 19 18 18
0.648 ns  FAIL    10, 4 -> 130, 104       6, 2 -> 102, 82         1 4 11 3                18 18 28 8
0.650 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         2 6 9 3                 17 19 18 18
0.652 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         4 5 11 3                18 17 18 18
0.654 ns  FAIL    10, 3 -> 130, 103       6, 1 -> 102, 81         3 4 12 2                17 19 17 18
0.656 ns  FAIL    7, 2 -> 127, 102        5, 0 -> 101, 80         6 2 10 3                17 18 17 17
0.658 ns  pass    10, 4 -> 130, 104       6, 2 -> 102, 82         6 3 10 3                18 17 18 18
0.660 ns  FAIL    10, 4 -> 130, 104       6, 2 -> 102, 82         3 4 13 1                16 20 18 18
0.662 ns  FAIL    7, 6 -> 127, 106        5, 2 -> 101, 82         1 5 11 2                18 18 18 18
0.664 ns  pass    10, 4 -> 130, 104       6, 2 -> 102, 82         3 4 10 4                18 18 18 18
0.666 ns  pass    7, 6 -> 127, 106        5, 2 -> 101, 82         4 4 11 2                18 18 18 18
0.668 ns  pass    7, 6 -> 127, 106        5, 2 -> 101, 82         5 4 12 2                18 18 18 18
0.670 ns  FAIL    10, 3 -> 130, 103       6, 1 -> 102, 81         4 2 11 1                18 18 17 18
0.672 ns  FAIL    7, 6 -> 127, 106        5, 2 -> 101, 82         1 7 11 2                18 18 18 18
0.674 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         3 4 11 3                13 23 18 18
0.676 ns  FAIL    10, 4 -> 130, 104       6, 2 -> 102, 82         3 6 11 1                17 19 18 18
0.678 ns  pass    10, 4 -> 130, 104       6, 2 -> 102, 82         4 3 9 4                 17 18 18 17
0.680 ns  pass    10, 4 -> 130, 104       6, 2 -> 102, 82         2 5 11 2                20 16 18 18
0.682 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         6 3 11 2                18 17 18 18
0.684 ns  FAIL    10, 3 -> 130, 103       6, 1 -> 102, 81         1 7 11 3                19 17 18 18
0.686 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         3 5 12 3                18 17 18 18
0.688 ns  pass    7, 6 -> 127, 106        5, 2 -> 101, 82         3 5 9 5                 18 18 18 18
0.690 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         6 2 12 2                17 19 18 17
0.692 ns  FAIL    10, 4 -> 130, 104       6, 0 -> 102, 80         5 3 10 3                20 16 17 18
0.694 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         4 2 11 2                19 17 18 18
0.696 ns  FAIL    10, 3 -> 130, 103       6, 1 -> 102, 81         4 2 11 1                18 18 18 17
0.698 ns  pass    10, 6 -> 130, 106       6, 2 -> 102, 82         3 2 13 2                19 17 18 17
0.700 ns  FAIL    10, 5 -> 130, 105       6, 1 -> 102, 81         3 3 11 2                19 17 18 18
========  ======  ======================  ======================  ======================  ======================

Run 53 passed every run at the seven periods of the release, 84 of 84, and run 58 every run at all 51 periods of
the sweep, 612 of 612 in 356 s at 13 runs at a time. The counts of writes and reads taken at an
increment edge come from the timed accesses before the holds and did not change: the least is 3 ``OUT_CLIP`` writes at
0.610 ns, against a minimum of 2.

The self-test of ``make -f tools/checks.mk bench-periods`` applies tests/faults/clip_edges_ratio.patch, the earlier
stimulus, to a copy of the bench, and the runs fail at 0.610, 0.626, 0.640 and 0.660 ns, at 0.626 ns with
``OUT_CLIP: 5 reads and 1 writes in a hold before a pending increment``.

5 Release 1.4's setup loss against release 1.3
==============================================

Two readings of release 1.4 against release 1.3 disagreed: runs/26 gave 1,681 endpoints losing 1.0 to 1.76 ps of
setup, and a reading made while preparing release 2.0 gave 3,542 endpoints losing over 1 ps, about 1,630 of them near
3 ps. The second was not recorded. Timing sessions (OpenSTA in ``openroad``, four threads, per-endpoint setup at SS)
read both layouts, each with its own final extraction (``6_final_rcx.spef``, the one that sign-off also reads) and the
constraints of 44dd718, at 678 ps and again at 626 ps. The baseline is release 1.3 rebuilt by ``make start`` from
9006ee4 (its DEF's hash equals the Makefile's ``START_DEF_SHA``), and release 1.4 is the metal change's layout, whose
DEF differs from release 1.3's in 21 nets and no component. The following table gives the endpoints by loss.

========  ======  ======  ======  ======  ======  ======  ==================================  ================
Period    > 1 ps  1-1.5   1.5-2   2-2.5   2.5-3   > 3     Worst                               From the reset
                                                                                              register
========  ======  ======  ======  ======  ======  ======  ==================================  ================
678 ps    3,542   1,876   9       0       3       1,654   50.6 ps, ``u_regs.rdata_q[8]``      1,738
626 ps    3,542   1,876   9       0       3       1,654   50.6 ps, ``u_regs.rdata_q[8]``      1,738
========  ======  ======  ======  ======  ======  ======  ==================================  ================

The period changes no endpoint's loss by more than 0.002 ps, and both figures come from the same baseline and
extraction. They count different sets. The following table splits the 3,542 endpoints.

==================================  =========  ============  ==================================================
Group                               Endpoints  Loss (ps)     Cause
==================================  =========  ============  ==================================================
reset register, outside the reach   1,681      1.05 to 1.76  coupling from the change's wires on the net of
                                                             ``rebuffer3713`` (2.78 to 2.94 fF)
``u_regs.acc_pending_q``, on the    1,630      1.59 to 3.21  the tapped leaf drives 16 pins in place of 15, so
tapped clock leaf                                            the register launches about 2.7 ps later
compute-clock output ports          148        1.14          the port budgets' reference register changed to
                                                             one whose clock arrives 1.14 ps earlier; no path
                                                             is slower
reset register, inside the reach    57         1.05 to 7.91  through the tapped net3485
the change's own paths              26         1.63 to 50.6  ``rdata_q[5]`` and ``rdata_q[8]`` among them
==================================  =========  ============  ==================================================

runs/26 counted only the endpoints outside the change's reach, with the router's own timer through
flow/endpoint_slacks.tcl, which reproduces its 1,681 endpoints and 1.760 ps at ``u_cal_seq.active_state_q[1]``
exactly. Its reset-path figure is therefore right. It gave no figure for the 1,630 correlator endpoints behind the
tapped leaf, which lie inside the reach, nor for the output ports, whose reference the router's timer does not move.
The reading of 3,542 covered every endpoint with sign-off's timer. The reach was rebuilt here from runs/26's wording
and holds 2,051 endpoints, not 2,066, since runs/26 did not record its rule; the counts outside it still match. The
README's open item of release 1.4 now gives both readings.

6 The hclk arc of the models
============================

The SS model's ``hclk`` minimum_period arc grew from 525.9 ps (release 1.4) to 814.7 ps. Timing sessions on both
layouts reproduced both figures: the model writer takes the clock's period less the worst setup slack of the block's
own ``hclk`` register-to-register paths, with the 20 ps setup uncertainty and without derate. Input, output and crossing
paths are not counted: with the crossing exceptions removed those paths fail by 182 ps and the figure does not move,
and a setup uncertainty of 0 lowers it by exactly 20 ps. The following table gives the limiting paths.

=======  ==========  ===============================================  ========================  ===========
Release  Figure      Path                                             Buffers on the enable     Data path
=======  ==========  ===============================================  ========================  ===========
1.4      525.9 ps    ``u_reg_bridge.u_compute_reset_sync.sync_q`` to  3, over about 79 um        480.7 ps
                     ``u_reg_bridge.xfer_wdata_q[0]``
2.0      814.7 ps    ``u_ahb_slave.state_q[0]`` to                    7, over about 296 um       775.2 ps
                     ``u_reg_bridge.xfer_wdata_q[19]``
=======  ==========  ===============================================  ========================  ===========

Both are the load enable of the bridge's 47 held address, write data and write flag registers, with the same RTL.
Release 2.0's placement spread those registers over 82.6 um of the die's height, against 35.4 um in release 1.4, and
the placement's repair strung the enable's buffers as one chain that visits each group, which adds 257 ps. Every cell
on the path is LVT and near its smallest size, so no Vt or sizing stage caused it. The change of the views'
extraction (7827482) lowers the 2.0 figure by about 22 ps. The arc leaves 1,685 ps to the 2.5 ns period at SS, or
1,643 ps with a 5% derate, so it is real but does not limit the chip. Release 1.4's own database could not be read by
the current router, so its layout was read from its DEF, and its report-stage extraction was made again; that route
gives release 2.0's model exactly.

7 Sign-off
==========

Run 51, the function checks of the sign-off on the main folder with the revised bench, passed lock, design, bench,
coverage (lines 99.33%, branches 99.21%) and mutants (29 of 30 caught, control 20 of 20; mutant 6 survives as before).
Run 54 built release 1.4 anew from 44dd718 by ``make`` (four threads) and judged it with the revised bench copied
in: bench and gate simulation on its synthesized and final netlists passed at 0.678 ns (16 and 24 items).

Run 55, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of dc121d7 beside the project's folder, with empty HOME
and build folders, rebuilt the layout of run 48 (final DEF hash 0e673d7902fe) and wrote the same 17 figures to
runs/signoff.csv. Lines from its log:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  slack        36 of 36 items passed, 307 s
   PASS  frozen       3 of 3 items passed, 326 s
   PASS  drc          3 of 3 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  gatesim      24 of 24 items passed, 976 s
   SIGNOFF PASS carillon: 31 passed; not applicable: antenna, levels, record
   SPARE REACH PASS: 0 kinds over 15.5 um
   SCAN PASS 16 chains, 991 cycles
   OPEN utilization at the floorplan 67.04% (cells 13881 um2, macros 7022 um2)
   Verdict: EQUIVALENT (exit 0)

The lock check passed, since the clone stood beside the locked limits. The floorplan check's one open item is listed
in signoff/pending (README, section 4).

Run 56, ``signoff run signoff/carillon.toml --release`` on that build, passed every check, the record of the
sign-off figures against runs/signoff.csv among them (19 items):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS carillon: 32 passed; not applicable: antenna, levels

Run 57, ``.ci/run`` in a fresh clone of 456d4a7 (the records of runs 55 and 56 and the tools' step table, with the
layout and checks of dc121d7) with empty HOME and build folders, passed its 21 steps in 1,393 s of steps: the flow
627 s, the function step 230 s, bench-periods 181 s with the sweep of 51 periods, the early sign-off 185 s and
``make equiv`` 59 s.

