..
   ==========================================================================
   22_release12_equiv.rst           Release 1.2: equivalence of the ECO, release runs
   ==========================================================================

###############################################################
Runs 31 to 38: release 1.2, equivalence of the ECO and release
###############################################################

Run 28 (runs/21_release12.rst) failed the equiv check alone: 376 registers of the multipliers that the ECO keeps from
release 1.1 stayed undecided against files.synth, and run 29 (CI) failed ``make equiv``, the project's equivalence prover
on the ECO's netlist against the RTL, inconclusive at its 900 s budget. These runs sought a proof, found the RTL form
in which the sign-off command proves the ECO's netlist, and signed release 1.2 off.

1 Runs
======

=====  ==========  ==============================================================================================
Run    Commit      What ran
=====  ==========  ==============================================================================================
31     (copies)    synthesis trials: revision 2 and changed copies of its RTL synthesized like release 1.1, outside
                   the repository, on eight and four threads; no layout
32     c5104c7     patch and ECO on the synthesis of revision 2 like release 1.1, then ``signoff run ... --only
                   slack,frozen`` on that layout (main build)
33     1c9fba6     ``make signoff SIGNOFF_ARGS=--record`` on the main build (start rebuilt earlier by ``make start``
                   from 727cc5d, its DEF checked), eight threads
34     1c9fba6     ``.ci/run`` in a fresh clone with an empty HOME and build folder
35     (copy)      the RTL of 4920572 (no net of the register block kept) in a clone, patch and ECO on four
                   threads, ``signoff run ... --only slack,frozen,equiv`` with a copy of the configuration that set
                   patience = 10
36     2f68795     ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty HOME and build folder, eight
                   threads (the release run)
37     2f68795     ``signoff run signoff/carillon.toml --release`` on the build of run 36
38     a2c5d12     ``.ci/run`` in a fresh clone of the commit that records runs 36 and 37, with an empty HOME and
                   build folder
=====  ==========  ==============================================================================================

2 Synthesis like release 1.1
============================

Synthesis can build a new text as an earlier run built it, from that run's record of choices (tools/README.rst). The
start's own make now synthesizes release 1.1 once more through tools/synth_choices.tcl, which writes that record
(``build/carillon/start_choices.txt``); the netlist came out byte for byte equal to the start's, in 9 s. Revision 2 is
then synthesized with it. 321 of 371 operators follow release 1.1; the 50 others are the 32 precoder products, 16
interpolator products and two sums.

The patch on this synthesis (run 32) needs 985 gates and 140 flip-flops (1,112 and 140 before), 436 points proved one
by one (548 before) and 761 s, and the ECO's layout step 35 s. Sign-off's slack and frozen checks passed: setup
+14.58 ps at SS, hold +8.83 ps at FF (run 27p: +14.45 and +8.59).

Run 31 sought an RTL form in which the precoder products follow as well. Each trial synthesized a copy of the RTL
like release 1.1 and was judged by the operators that follow, and some by the patch's proof against the start's
final netlist (points that the sweep leaves to a proof one by one):

=====================================================================  ================  ======================
Copy of the RTL                                                        Operators follow  Points proved alone
=====================================================================  ================  ======================
release 1.1 itself                                                     371 of 371        (netlist equal)
release 1.1 with revision 2's precoder and interpolator                371 of 371        --
revision 2 (the release)                                               321 of 371        436
revision 2 with revision 1's read data path (counters unread)          371 of 371        --
revision 2 with counters that never count                              319 and 338       --
revision 2's read path, no counters, ``rdata_base`` not kept           370 of 370        0
revision 2 with none of the seven kept nets                            368 of 370        58, all antenna 3
... and the clip flag held as two registers (I and Q)                  370 of 370        89, 67 in antenna 3
181 of the 256 mixes of the seven kept nets and the two flag forms     308 to 370        --
the counters' word joined in the idle branch of the read mux           369 of 371        --
=====================================================================  ================  ======================

With the counters readable, the products of one antenna (antenna 3 in the forms that came nearest) never came out
as in release 1.1, even where every operator followed: what lies around them is built anew. The form without any of
the seven kept nets is the release's (commit 4920572): its function is that of run 28's RTL, and only the
``(* keep *)`` attributes and their comments changed in rtl/regs.sv. Its patch needs 780 gates and 140 flip-flops,
proves 58 points one by one and takes 76 s; the ECO removes 179 start gates that the patch leaves without a load (the
start's read mux is rebuilt) and takes 35 s.

3 Equivalence
=============

The sign-off command's equiv check (run 33) again leaves the precoder's products undecided, 379 of 14,018 registers
(97, 94, 99 and 89 in antennas 0 to 3), and passes ports, outputs, clocks, resets and macros. Its closing sweep is one
ABC command over a miter of the whole design (``&fraig -x -C 50000`` and ``&sat``), stopped after 600 s. Run alone on
the miter that it wrote in run 28 (14,466 outputs, 54,638 AND nodes), that command had no answer after an hour, and
on that of run 33 none after 40 minutes, when it was stopped. The rtl check passed, with 3,119 of 42,982 compare
points resting on random cycles. signoff/pending then listed the item as a limit of the check ('tool:').

The project's equivalence prover (tools/README.rst) was given the ECO's final netlist against the RTL with the synthesis stages of
revision 2, of release 1.1 and of both as hints: inconclusive each time at 900 s ("no relation between the registers
was found"). The ECO's netlist is not built from the synthesized netlist, which the stages lead to. The proof is
therefore taken in two steps:

- ``make equiv``: the equivalence prover on the synthesized netlist (files.synth) against the RTL with its stages: EQUIVALENT, in
  mode replace with scan_en = 0 (run 33).
- ``make equiv-final``: every register, clock-gate enable, SRAM input and output of the final netlist, paired by
  name with files.synth, goes into one AIG that ABC fraigs, and each point that the sweep leaves apart is proved on its
  own with ``iprove``. Run 33: 14,496 points, 14,021 equal by the sweep, 475 proved one by one, none differing or
  unsettled, no register on one side only; EQUAL in about 700 s on eight threads. Its self-test passes a netlist built otherwise and refuses
  one with a gate changed (tests/cases/equiv_points).

The step leaves out what the sign-off check's other items judge: clocks, resets and macros, which that check passed.
``make equiv`` now runs both steps.

On the RTL without kept nets (runs 35 and 36) the sign-off command's equiv check proves all six items, the next
states of all 14,018 registers among them (288 s in run 36), and the pending item was removed (commit 2f68795).
Run 35 ran with patience = 10 in a copy of the configuration, and run 36 with the committed one, which sets none: the
check's first pass settled every register, and its closing sweep was not needed. In run 36, ``make equiv-final``
found 14,496 points, 14,422 equal by the sweep and 74 proved one by one, and ``make equiv`` gave EQUIVALENT. The rtl
check rests 3,124 of its 42,982 compare points on random cycles.

4 Sign-off
==========

Run 33 gave SIGNOFF OPEN: 30 checks passed, equiv open, antenna, levels and record not applicable. Its figures
(setup +14.58 ps at SS, hold +8.83 ps at FF, frozen 2,030 cells added and 20 removed) are those of the form with kept
nets, which the release left.

::

    OPEN  equiv        5 of 6 items passed, 1047 s
            error registers: 379 of 14018 registers' next states are undecided: ...
    SIGNOFF OPEN carillon (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

Run 35 passed slack (setup +10.87 ps at SS, hold +8.83 ps at FF), frozen and equiv on the RTL without kept nets. Its
final DEF (SHA-256 70eb6cce014b) is the one that the main build gave on eight threads and that run 36 rebuilt.

Run 36, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 2f68795, rebuilt release 1.1 from history with its
signed-off DEF (bc0a0b3ca863), recorded the choices of its synthesis, synthesized revision 2 like it, ran the patch and
the ECO, and gave the final DEF 70eb6cce014b, in 29 minutes. The sign-off command passed:

::

    PASS  slack        36 of 36 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  frozen       6 of 6 items passed, 294 s
    PASS  clocks       16 of 16 items passed, 681 s
    SIGNOFF PASS carillon: 31 passed; not applicable: antenna, levels, record

Every own check passed: feed points, [frozen] list, chip read of the views, SLVT 4.03%, clocks, scan shift (16
chains, 991 cycles), reset, floorplan (15 chains of 926 and 927 on ``clk``, one of 101 on ``hclk``), ``make equiv``
(both steps). Its figures renew runs/signoff.csv: setup +10.87 ps at SS (shift +346 ps), hold +8.83 ps at FF and
+25.6 ps at SS, latency 21, spread 0, interval 4, hold response 1, power 121.6 mW (leakage 1.59 mW at TT, clock
8.75 mW), IR drop 1.99% (14.0 mV), die 31,650.7 um2, cell area 14,330 um2, wire 488,941 um, 95,880 placed cells,
coverage 99.18% of lines and 99.08% of branches, mutants 96.7% (control 100%). Frozen: 2,017 cells added, 179 removed,
none resized or moved, 3,023 nets routed again. Clocks: slew 44.0 ps, port-register skew 9.9 ps, skew 25.8 ps, mean
``clk`` arrival 268.4 ps at SS (release 1.1: 265.4 ps). ``make hold-classes`` on the final DEF against the start's
counts 2,578 hold buffers in both: the ECO adds none (its repair ran for setup and slew; hold stood at +9.0 ps in its
own reading before and after).

Run 37, ``signoff run signoff/carillon.toml --release`` on the build of run 36, passed the release bars with
nothing open, in 18 minutes:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS carillon: 32 passed; not applicable: antenna, levels

5 CI
====

Run 34 (``.ci/run`` in a fresh clone of 1c9fba6) passed its 20 steps in 36 minutes, the equivalence step, the point
proof and its self-test among them. Run 38 (``.ci/run`` in a fresh clone of a2c5d12) passed its 19 steps in 13
minutes: the start rebuilt with its DEF checked, patch and ECO in 377 s, ``make equiv`` (both steps) in 112 s and the
point proof's self-test.
