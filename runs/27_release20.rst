..
   ==========================================================================
   27_release20.rst                 Release 2.0: the 626 ps grade
   ==========================================================================

######################################################
Runs 47a to 50: Release 2.0, the 1,597.44 MHz Grade
######################################################

1 Runs
======

Release 2.0 builds revision 3 anew by the full flow with ``clk`` at 626 ps, in the slot of releases 1.1 to 1.4. Every
run used eight threads unless the table says otherwise. A star marks a commit with the constraints at 626 ps changed in
the working copy only. The following table lists the runs.

======  ==========  =============================================================================================
Run     Commit      Purpose and result
======  ==========  =============================================================================================
47a     09d967d*    release 1.4's layout (``make metal`` of 09d967d) judged by ``signoff --only slack,clocks``
                    at 626 ps: setup -36.1 ps at SS, 3,455 of 28,967 endpoints failing, 62.46 ns of negative
                    slack; clock latency 249.1 ps mean at SS
47b     09d967d*    the unchanged flow of releases 1.3 and 1.4 at 626 ps (six threads), to the ECO round
47c     09d967d*    47b's placement behind the tree with ``-max_skew 60 -useful_skew 20`` (six threads)
47d     09d967d*    47b's placement behind the tree of SLVT buffers, then to the ECO round (six threads)
47e     64326aa     flow/slvt_swap.tcl alone on the database of 47b behind the tree, placement parasitics
                    (four threads)
47f     a3d6aa4     the levers of specification 9.1 in the flow, to the ECO round
47g     0bbcc35     whole sign-off on 47f: FAIL on bench, coverage, mutants and gatesim (``clip_edges`` at 0.626
                    ns) and record
47h     09d967d*    release 1.4's layout judged by ``signoff --only power`` with ``clk`` at 626 ps
47i     ea6b2e5*    ``signoff --only coverage,mutants`` on the RTL with design.json's ``clk`` at 0.678 ns
47j     1cbc020     47f with the floorplan repair kept to the dont_use list, to the ECO round
47k     d17421b     47j with the spare field over the core's edges and the tree's Vt kept, to the ECO round
47l     180e7d6     whole sign-off on 47k: 27 checks passed, record failed, bench, coverage, mutants and gatesim
                    open on the pending list
48      1c2aae2     ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build folder
49      1c2aae2     ``signoff run signoff/carillon.toml --release`` on the build of run 48
50      1c2aae2     ``.ci/run`` in a fresh clone, empty HOME and build folder
======  ==========  =============================================================================================

2 Release 1.4 at 626 ps
=======================

Run 47a timed release 1.4's routed layout with sign-off's extraction and the constraints at 626 ps, and
``make path-causes`` (scripts/path_causes.tcl on the same SPEF) split its failing endpoints by unit and the worst 200
paths by cause. Every unit with products or sums fails, and no port, SRAM or reset path does.

===================  =======  ==========  ===========
Unit                 Failing  TNS (ps)    Worst (ps)
===================  =======  ==========  ===========
u_correlator         1,743    -27,067.7   -36.0
u_precoder           391      -8,036.6    -36.0
g_chain[0..3].u_     1,058    -24,110.9   -36.0
farrow (four)
g_layer[1,3]         53       -960.5      -29.9
.u_layer_buf
u_layer_reader       44       -620.0      -36.1
u_capture            50       -555.9      -12.5
u_regs, u_probe,     105      -1,080.9    -33.8
u_cal_seq
g_chain[3].u_delay   11       -29.4       -3.9
===================  =======  ==========  ===========

Of the worst 200 paths, 199 have logic depth as their main cause and one the launch clock later than the capture
clock, which is also a secondary cause of 152. The paths pass 9 to 22 cells with 460 to 560 ps of cell delay,
17.5 to 111.8 ps over the 448 ps that 626 ps leaves after the specification's 178 ps of clock-to-output, setup,
uncertainty and derate; wire is 0.4% to 4.5% of the data path. Launch less capture is -2.1 to 43.9 ps (median 20.7),
and 11.2 to 43.9 ps (mean 23.2) on the worst ten. The slack histogram shows the wall that the recovery stages left at
678 ps: 491 endpoints lie within 5 ps of the worst.

3 Levers
========

Run 47b is the flow of release 1.3 with the constraints at 626 ps. Its stage reports:

============================  ==========  ============  ========
Stage                         WNS (ps)    TNS (ps)      Failing
============================  ==========  ============  ========
Placement, ideal clocks       -17.2       -569          131
Behind the tree               -30.2       -9,501        997
Global route                  -39.3       -13,585       1,337
Routed (final extraction)     -21.7       -3,877        557
After the ECO round           -19.7       -3,078        527
============================  ==========  ============  ========

Two findings came from its logs. The floorplan step's setup repair, on wire-load models, gave 21,271 cells another Vt
and took the SLVT share from 21.3% of the synthesized netlist to 2.05%, and ``place.tcl`` keeps each cell's Vt in every
later repair, so the flow had no Vt lever left. That repair also put in about 15,000 cells that the dont_use list bars
(6,066 INVxp33), because the floorplan step sets no dont_use of its own; at 678 ps it had nothing to repair.

The following table gives each lever with the stage at which it was judged.

=====================================  ==========================================  =================================
Lever                                  Measured                                    Taken
=====================================  ==========================================  =================================
SLVT clock tree (47d against 47b)      behind the tree: WNS -30.2 to -13.3 ps,     yes
                                       TNS -9,501 to -732 ps, failing 997 to 235;
                                       insertion 271-293 to 228-251 ps; routed
                                       -21.7 to -5.4 ps
Tree builder's useful skew, 20 ps      behind the tree: WNS -30.2 ps unchanged,    no
(47c against 47b)                      TNS -9,501 to -9,409 ps, the same tree
Scripted SLVT stage on 47b's tree      -30.4 to -0.0 ps with 1,439 swaps, share    yes, behind the tree (aim 10 ps),
(47e)                                  1.95 to 3.35%, 26 s                         at global route (5 ps), ECO (2 ps)
SLVT stage in the flow (47k)           behind the tree -40.1 to +10.0 ps, TNS      yes
                                       -9,120 to 0, 3,333 swaps (share 2.95 to
                                       6.27%); at global route nothing left
Guards (47k)                           downsizing 10 ps (4,751 cells, 103.9 um2);  yes
                                       leakage stage 5 ps: 3,470 of 4,972 SLVT
                                       cells back to LVT, standard-cell leakage
                                       at TT 188.95 to 168.13 uW
Floorplan repair kept to dont_use      barred cells 14,971 to 0 at the floorplan;  yes (a fault, not a lever)
(47j against 47f)                      placement -17.2 to -63.8 ps; behind the
                                       tree the SLVT stage took -12.2 to +10 ps
RTL restructuring                      not needed: no path is left that the        no
                                       physical levers do not close
Macro moves                            not needed: no SRAM or port path is among   no
                                       the worst 200 before or after
=====================================  ==========================================  =================================

Run 47f, with the levers and before the two fixes, closed at +5.1 ps at SS and +8.2 ps of hold at FF in the flow's
final report, and run 47g's sign-off read +5.08 ps and +8.22 ps. Run 47k read +5.0 and +8.9 ps.

The leakage stage's check for clock cells used the timer's ``is_clock``, which does not mark the tree's buffers, and in
47f it gave 235 of the 739 SLVT tree buffers their LVT twins after the hold repair. Both the leakage stage and the SLVT
stage now keep every cell on a clock net of the tree at its Vt, and all 866 tree buffers of 47k are SLVT.

4 Results
=========

The following table gives release 2.0 (run 47l, whose layout run 48 rebuilds) against release 1.4 (run 44 at 678 ps,
run 47a at 626 ps).

=================================  ======================  ======================
Figure                             Release 1.4             Release 2.0
=================================  ======================  ======================
Period of ``clk``                  678 ps                  626 ps
Setup at SS, func                  +15.92 ps (-36.08 at    +5.07 ps
                                   626 ps)
Hold, worst corner                 +8.61 ps at FF          +8.85 ps at FF
Shift, setup at SS                 --                      +357.0 ps at 10 ns
Clock latency, mean at SS          249.1 ps                219.8 ps
Clock skew (sign-off)              37.0 ps                 23.5 ps
Hold buffers                       1,390 (release 1.3)     1,078
SLVT share                         5.93%                   2.64% (866 tree buffers
                                                           among 2,689)
Standard-cell leakage at TT        175.8 uW (release 1.3)  168.13 uW
Block leakage at TT                1.594 mW                1.601 mW
Power at the workload              121.03 mW               130.62 mW
IR drop                            2.01%                   2.11%
Placed standard cells              94,717                  101,972
Standard-cell area                 14,170 um2              14,989 um2
Spare cells, groups, largest       3,060, 170, 15.5 um     3,078, 171, 15.3 um
reach
Scan chains (clk, hclk)            15 x 926-927, 1 x 101   15 x 927, 1 x 101
views/carillon.lef                 --                      equal byte for byte
=================================  ======================  ======================

Power splits as follows. Release 1.4's layout at 626 ps reads 128.17 mW (run 47h), so frequency adds 7.14 mW to the
121.03 mW at 678 ps. Release 2.0 reads 130.62 mW, so the new layout, its Vt and its sizes add 2.45 mW: 0.51 mW on the
clock network, 0.75 mW sequential and 1.63 mW combinational, with leakage 0.007 mW higher.

The ten worst setup paths of release 2.0 have launch less capture of 12.1 to 33.8 ps (mean 22.1 ps), against 11.2
to 43.9 ps (mean 23.2 ps) for release 1.4's at 626 ps; over the worst 200 the median fell from 20.7 to 16.0 ps. Their
main cause is still logic depth (196 of 200) with the launch clock later in 104 as a secondary cause; they pass 12 to
20 cells with 434 to 518 ps of cell delay. The wall moved from the 20 ps guard of release 1.3 to the 5 ps of the
leakage stage: 297 endpoints lie within 5 ps of the worst, and the fullest 5 ps bin below 100 ps is 85 to 90 ps.

``make check-floorplan`` on 47k found the floorplan's netlist at 67.04% of the core (13,881 um2 of cells and 7,022 um2
of SRAMs), 0.04 points over the 66% +/- 1 to which the frozen outline was sized: the 626 ps netlist after the
floorplan's setup repair is larger. The outline is the slot's, so the item stays open in signoff/pending, and the check
now holds a listed item open and fails a listed item that passes.

``make -f tools/checks.mk checks`` on 47k: SLVT 2.64%, CLOCK PASS, SCAN PASS (16 chains, 991 cycles), RESET PASS on
the RTL and on the synthesized netlist. The scan check first failed on chain 13: the repair had rebuilt the fan-out of
``u_regs.tx_enable_q``, whose scan successor hangs 10 buffers and inverters down that tree, past the tracer's limit of
8; the limit is now 32. ``make equiv`` proved the final netlist equal to revision 3's RTL.

5 Bench at 626 ps
=================

The locked bench passes every run at 0.678 ns and every run but ``clip_edges`` at 0.626 ns, on the RTL, on the
synthesized netlist and on the final netlist:

.. code-block:: text

   MISMATCH 39093.700 ns: OUT_CLIP: 5 reads and 1 writes in a hold before a pending increment, at least 2 each wanted
   BENCH FAIL: 1 errors in test clip_edges

The run compares every read and finds 0 data mismatches; the failure is the bench's own count of how often its
stimulus reached one case. Its accesses come in whole ``hclk`` cycles, which at 2.5 ns against 0.626 ns slip only 4 ps
a cycle against ``clk`` (466 ps at 0.678 ns). The run alone at 14 periods passed at 0.600, 0.620, 0.630, 0.650 and 0.678
ns and failed at 0.610, 0.624 to 0.628, 0.640, 0.660 and 0.670 ns, which shows a stimulus count and not a design fault.
The bench is locked, so the run stays failing: signoff/pending holds it for bench, gatesim, coverage and mutants, which
needs every run to pass. Run 47i judged coverage and mutants on the same RTL at 0.678 ns: lines 99.33%, branches
99.21%, mutants 29 of 30 and control 20 of 20.

6 Sign-off
==========

Run 47l passed 27 checks, failed the record (power, cell area, period and wire length differ from release 1.4's) and
left bench, coverage, mutants and gatesim open on the pending list:

.. code-block:: text

   SIGNOFF FAIL carillon (not signed off): 27 passed; failed: record; open: bench, coverage, mutants, gatesim;
   not applicable: antenna, levels

Runs 48 to 50 are given in the README and in section 7.

7 Release runs
==============

Run 48, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 1c2aae2 with empty HOME and build folders, rebuilt
release 1.3 for the slot and the layout of run 47l (final DEF SHA-256 0e673d7902fe, equal byte for byte), renewed
runs/signoff.csv and ran every own check:

.. code-block:: text

   SIGNOFF OPEN carillon (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock,
   antenna, levels, record
   SPARE CHECK PASS: 3078 spares in the layout, 3078 in views/carillon_spares.csv, 0 problems
   SPARE REACH PASS: 0 kinds over 15.5 um
   SLVT PASS / CLOCK PASS / SCAN PASS 16 chains, 991 cycles / RESET PASS / RESET PASS
   FLOORPLAN CHECK OPEN
   Verdict: EQUIVALENT (exit 0)

The lock check was not applicable only because the clone's folder has no lock beside it; ``signoff lock`` passes in
the project's folder. Run 49, ``signoff run signoff/carillon.toml --release`` on that build:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL carillon (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable:
   lock, antenna, levels

Run 50, ``.ci/run`` in a fresh clone of 1c2aae2 with empty HOME and build folders, passed its 21 steps in 892 s of
steps (the flow 534 s, ``make equiv`` 36 s); its function step gave SIGNOFF OPEN on the same four items.

Release 2.0 therefore closes 626 ps with setup +5.07 ps at SS and hold +8.85 ps at FF, and is not signed off: the
locked bench's ``clip_edges`` run at 0.626 ns holds four checks open.
