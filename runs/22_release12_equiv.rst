..
   ==========================================================================
   22_release12_equiv.rst           Release 1.2: synthesis like 1.1, equivalence
   ==========================================================================

########################################################
Runs 31 to 34: release 1.2, equivalence of the ECO
########################################################

Run 28 (runs/21_release12.rst) failed the equiv check alone: 376 registers of the multipliers that the ECO keeps from
release 1.1 stayed undecided against files.synth, and run 29 (CI) failed ``make equiv``, the project's equivalence prover
on the ECO's netlist against the RTL, inconclusive at its 900 s budget. These runs sought a proof of the same netlist.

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
as in release 1.1, even where every operator followed: what lies around them is built anew. No form of the RTL was
kept from these trials, and rtl/ is unchanged since run 28.

3 Equivalence
=============

The sign-off command's equiv check (run 33) again leaves the precoder's products undecided, 379 of 14,018 registers
(97, 94, 99 and 89 in antennas 0 to 3), and passes ports, outputs, clocks, resets and macros. Its closing sweep is one
ABC command over a miter of the whole design (``&fraig -x -C 50000`` and ``&sat``), stopped after 600 s. Run alone on
the miter that it wrote in run 28 (14,466 outputs, 54,638 AND nodes), that command had no answer after an hour. The
rtl check passed, with 3,119 of 42,982 compare points resting on random cycles.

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
The equiv item stays open in signoff/pending, with a reason that begins 'tool:'.

4 Sign-off
==========

Run 33 gave SIGNOFF OPEN: 30 checks passed, equiv open, antenna, levels and record not applicable.

::

    OPEN  equiv        5 of 6 items passed, 1047 s
            error registers: 379 of 14018 registers' next states are undecided: ...
    SIGNOFF OPEN carillon (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

Every own check of ``make signoff`` passed: feed points, [frozen] list, chip read of the views, SLVT 4.1%, clocks, scan
shift (16 chains, 991 cycles), reset, floorplan (chains of 926 and 927 on ``clk``), ``make equiv`` and ``make
equiv-final``. Its figures renew runs/signoff.csv: setup +14.58 ps at SS, hold +8.83 ps at FF, latency 21, spread 0,
interval 4, hold response 1, power 121.6 mW (leakage 1.59 mW at TT, clock 8.74 mW), IR drop 1.99%, die 31,650.7 um2,
cell area 14,339 um2, wire 489,021 um, 96,052 placed cells. Frozen: 2,030 cells added, 20 removed, none resized or
moved, 2,622 nets routed again; clock slew 45.0 ps, port-register skew 10.2 ps, mean ``clk`` arrival 267.8 ps at SS.
