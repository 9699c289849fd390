..
   ==========================================================================
   30_release31.rst                 Release 3.1: gated SRAM clocks
   ==========================================================================

#################################################
Runs 66 to 73: Release 3.1, Gated SRAM Clocks
#################################################

1 Runs
======

Release 3.1 is release 3.0 with each SRAM's clock behind a clock gate that opens only in the cycles of an access,
rebuilt by the full flow in release 3.0's outline with its pins. Flow runs used eight threads, simulations one. A star
marks a working copy ahead of the commit named. The following table lists the runs.

======  ==========  =============================================================================================
Run     Commit      Purpose and result
======  ==========  =============================================================================================
66      22aeda6*    ``make grt`` with the gates fed through an LVT SRAM clock buffer: -5.4 ps at global route
                    (three correlator endpoints), no overflow; the pins reached 8 to 17 ps behind their aim
67a     345eb0f*    tree Vt trial, SL tree and SL SRAM clock buffers, through global route: +7.0 ps, hold +7.1 ps
                    at FF, 1,066 hold buffers, 7.08 mW of clock-network power
67b     345eb0f*    the same with an LVT tree (build/trials/vt_L): -0.5 ps (one endpoint), hold +7.4 ps, 1,217
                    hold buffers, 6.47 mW of clock-network power
68      345eb0f*    ``make gds`` on run 67a: setup +5.0 ps at SS, hold +8.2 ps at FF, router DRC 0
69      871af3a*    own checks on the RTL: access rates of release 3.0 (9783575) and of the gated RTL, the planted
                    fault, the enable mutants (21 mutants, 7 survivors)
69b     2035477     the enable mutants with the wrappers' unit bench (18 of 21 caught, 3 survivors)
70      5eb510d*    ``make views`` (stages rebuilt from the tree after a comment change, final DEF equal to run 68's)
                    and a whole sign-off run on the main build: 31 checks passed, record failed on release 3.0's
                    figures; every own check passed
71      2035477     ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build folder
72      2035477     ``signoff run signoff/carillon.toml --release`` on the build of run 71
73      4194fd3     ``.ci/run`` in a fresh clone, empty HOME and build folder, beside run 71
======  ==========  =============================================================================================

2 Measurement before the change
===============================

Sign-off's power check of run 63 (release 3.0) gave the eleven SRAMs 78.32 of 121.86 mW at the workload, each its
stated 3 mW plus its own Liberty power. Each macro's Liberty power was 4.10 to 4.16 mW, of which 3.97 to 3.99 mW is
internal power. The Liberty view charges the clock pin 1.345 pJ on each edge, enabled or not, which is 3.968 mW at the
sign-off period of 678 ps, so the clock pin is nearly all of each macro's own power.

The gating check (``make -f tools/checks.mk check-gating``, run 69) counts each macro's enabled cycles over the 29,919
cycles of the workload after reset. On release 3.0's RTL (9783575) it found an edge in every cycle, and so failed on
extra edges in all eleven macros, as a check must on a design without gates. The table gives the access rates, the
saving estimated as the clock pin's 3.968 mW times the share of idle cycles, and the saving that run 70 then measured
from sign-off's power by instance.

=========================================  ========  =========  =========  ===========  ===========  ===========
Instance                                   Accessed  Rate (%)   Est. (mW)  Run 63 (mW)  Run 70 (mW)  Saved (mW)
=========================================  ========  =========  =========  ===========  ===========  ===========
``g_chain[0].u_delay.u_sram.u_macro``      14,026    46.88      2.108      4.156        2.033        2.123
``g_chain[1].u_delay.u_sram.u_macro``      14,026    46.88      2.108      4.135        2.011        2.124
``g_chain[2].u_delay.u_sram.u_macro``      14,026    46.88      2.108      4.127        2.019        2.108
``g_chain[3].u_delay.u_sram.u_macro``      14,026    46.88      2.108      4.121        2.012        2.110
``g_layer[0].u_layer_buf.u_sram.u_macro``  6,904     23.08      3.052      4.123        1.062        3.062
``g_layer[1].u_layer_buf.u_sram.u_macro``  6,904     23.08      3.052      4.125        1.065        3.060
``g_layer[2].u_layer_buf.u_sram.u_macro``  6,904     23.08      3.052      4.121        1.061        3.060
``g_layer[3].u_layer_buf.u_sram.u_macro``  6,903     23.07      3.052      4.116        1.059        3.057
``u_cal_seq.u_cal.u_macro``                8         0.03       3.966      4.096        0.130        3.967
``u_capture.u_sram.u_macro``               1,280     4.28       3.798      4.107        0.302        3.805
``u_precoder.u_matrix.u_macro``            8         0.03       3.966      4.097        0.130        3.967
Total                                                           32.37      45.32        12.88        32.44
=========================================  ========  =========  =========  ===========  ===========  ===========

The Liberty figures exclude the stated 3 mW a macro, which sign-off adds to both runs alike. The gates themselves
draw 0.8 to 11.3 uW each. The saving rests on the Liberty view; a real macro's idle clock energy is usually lower, so
the saving in silicon would be smaller.

3 Layout of the gated clocks
============================

Before the tree is built, cts.tcl takes each SRAM's clock gate off the clock net and moves it beside its macro's clock
pin. After the tree, post_cts.tcl gives the gate ICGx4, so that it drives the 25 fF pin, and feeds it from the tree
through the SRAM clock buffer, whose tap aims the pin 50 ps ahead of the registers within 20 um, as in release 3.0.
The gate adds a stage, so in run 66 even the tree's first net left the pins 8 to 17 ps behind that aim with an LVT
buffer. The buffer then took the tree's Vt, and the pins came within about 15 ps of the aim. ``make sram-clock-report``
reads each macro against its neighbours on the flow's final extraction (run 70).

=====  ============  ===============  ====================  ======================  ======================
Corner Lead (ps)     Input hold (ps)  Enable setup (ps)     Release 3.0 lead (ps)   Release 3.0 hold (ps)
=====  ============  ===============  ====================  ======================  ======================
SS     35.7 to 60.7  65.3 worst       65.9 worst            48.7 to 78.1            73.1 worst
FF     22.0 to 38.5  8.8 worst        332.2 worst           29.6 to 42.3            12.7 worst
=====  ============  ===============  ====================  ======================  ======================

No delay cell was needed. The worst input hold at FF is 8.8 ps at ``g_chain[2]``'s ``wd_in[17]``, 3.9 ps less than
release 3.0's, since the pins lead their neighbours by a few ps less. The worst enable setup at SS is 65.9 ps at the
calibration table's gate, so no request had to be registered a cycle earlier.

4 Tree Vt
=========

Release 3.0 kept release 2.0's SLVT tree at 678 ps. Runs 67a and 67b took the same placement through the tree, the
repairs behind it and global routing, one with SL and one with L tree cells and SRAM clock buffers. Clock-network power
is ``make clock-power`` at TT with inputs at a tenth of the clock, which fixes the clock's activity but not the data's.

=====  ==========  ==========  ============  =============  =====================
Tree   Setup GRT   Hold FF     Hold buffers  Clock (mW)     Overflow (first/left)
=====  ==========  ==========  ============  =============  =====================
SL     +7.0        +7.1        1,066         7.08           23 / 0
L      -0.5        +7.4        1,217         6.47           5 / 0
=====  ==========  ==========  ============  =============  =====================

The LVT tree saves 0.61 mW of clock-network power but reads 7.5 ps less setup at global route, where release 3.0's
final setup margin was 5.0 ps, and needs 151 more hold buffers. The power target had over 14 mW to spare by the
estimate of section 2, so setup decided: the tree stays SL.

5 Checks of the change
======================

The gating check passes on the gated RTL and on the final netlist (run 70): every macro has exactly one clock edge in
each enabled cycle and none in another. With ``tests/faults/gate_closed_on_bus_reads.patch``, which shuts the 64-bit
wrapper's gate on bus reads, it fails with the capture memory missing 512 of its 1,280 enabled cycles, and the bench
fails 8 of its 12 runs (sign-off's faults check holds the bench to that).

``make -f tools/checks.mk gate-mutants`` draws one mutant for each term of the three wrappers' gate enables and runs
each against the 12 bench runs, the gating check and the wrappers' unit bench (tests/gate_unit_tb.sv). Run 69 had the
bench and the gating check only: 14 of 21 caught, 5 of them by the bench; the bench cannot see a gate that opens too
often. Four survivors were real gaps (the 32-bit wrapper's bus terms, which the delay lines tie off, and the matrix
table's ``run`` term, which no bench run exercises), so the unit bench was written. Run 69b catches 18 of 21. The three
survivors drop ``~dp_go`` from the bus term, which leaves the same function, because ``dp_go`` is ``dp_req & run``.

6 Sign-off
==========

Run 70, a whole sign-off run on the main build, passed 31 checks and failed only the record, whose figures were
release 3.0's. Its figures against run 63:

================================  ===============  ===============
Figure                            Run 63 (3.0)     Run 70 (3.1)
================================  ===============  ===============
Power at the workload (mW)        121.86           87.33
Clock / sequential (mW)           10.20 / 19.73    8.66 / 19.82
Combinational / SRAMs (mW)        13.61 / 78.32    12.97 / 45.88
Leakage at TT (mW)                1.609            1.604
Setup at SS, func (ps)            +5.01            +5.04
Hold at FF / TT / SS (ps)         +8.14 / +13.7 /  +8.18 / +13.2 /
                                  +17.1            +23.2
Static IR drop                    2.12%            1.51%
Placed cells                      96,206           92,811
Standard-cell area (um2)          14,301.0         13,957.5
Hold buffers (make hold-classes)  1,530            1,073
Wire length (um)                  423,597          405,823
clk insertion / skew at SS (ps)   225.6 / 33.8     212.9 / 22.3
Spares, groups, worst reach       2,592, 144,      2,520, 140,
                                  14.8 um          15.0 um
SLVT share                        4.88%            5.42%
================================  ===============  ===============

Run 71, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 2035477 with an empty HOME and build folder, gave
SIGNOFF PASS with 31 checks passed (record not applicable, its 17 figures written to runs/signoff.csv). Its final DEF
is byte-equal to the main build's (sha256 1952c0116b5d). Every own check in it passed: feed points, spares (2,520, reach
at most 15.0 um), views-check, pin order, LEF pins (420 of 420 equal to release 3.0's), SRAM clocks at SS and FF, SLVT
5.42%, clocks, scan (16 chains, 991 cycles), reset on RTL and netlist, the gating check on RTL and final netlist, the
bench on the final netlist (12 of 12 runs at 0.678 and at 0.626 ns), floorplan (87.47%) and ``make equiv``
(EQUIVALENT, scan_en = 0). Run 72, ``signoff run signoff/carillon.toml --release`` on that build, gave SIGNOFF PASS with 32 checks passed, record included (19 of 19). Run 73,
``.ci/run`` in a fresh clone of 4194fd3 (the documents after the release commit), passed 31 of 31 steps in 1,638 s of
steps; it ran beside run 71 on the same cores (flow step 531 s).
