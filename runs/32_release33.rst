..
   ==========================================================================
   32_release33.rst                 Release 3.3: accesses at a start's edge
   ==========================================================================

##########################################################
Runs 79 to 86: Release 3.3, Accesses at a Start's Edge
##########################################################

1 Runs
======

Release 3.3 is release 3.2 with one fault of the register block mended: an access taken at the ``clk`` edge that
accepts a held pass or capture start was judged as if the pass or capture had not begun. The block was laid out once
more by the full flow in release 3.2's outline with its pins. Flow runs used eight threads, simulations one. A star
marks a working copy ahead of the commit named. The following table lists the runs.

======  ==========  =============================================================================================
Run     Commit      Purpose and result
======  ==========  =============================================================================================
79      34d9ba2*    ``make`` in a new build folder with the mended RTL, then a whole sign-off run on it with the
                    bench of release 3.2: SIGNOFF PASS, 32 checks passed
80      1d62790*    ``make views release-views spare-list picture`` and ``make signoff SIGNOFF_ARGS=--record`` on
                    the main build: SIGNOFF PASS, 31 checks passed; every own check passed
81      01058bc     ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build folder
82      01058bc     ``signoff run signoff/carillon.toml --release`` on the build of run 81
83      01058bc     ``.ci/run`` in a fresh clone, empty HOME and build folder, beside run 81
84      f7067eb     ``.ci/run`` in a fresh clone, empty HOME and build folder, on a replacement machine
85      f7067eb     ``make`` and ``make signoff SIGNOFF_ARGS=--record`` in a new main build folder on that machine
======  ==========  =============================================================================================

2 Accesses at the accepting edge
================================

``regs`` judged a pass from the correlator's passing flag, which is set one edge after the edge that accepts a pending
start. At the accepting edge itself a low-word accumulator write was neither refused nor made to wait. It was made
pending and answered OKAY, and because the correlator takes a firmware write only outside a pass, it was applied after
the pass and replaced the merged result. A capture memory read at that edge passed the lock and then waited behind
the pass's reads of the memory. The lock judged a capture start from the sequencer's busy flag in the same way.

The accept-edge cases added to ``+test=lag_search`` hold a pass start (or a capture start), issue the access with its
address phase at one frame phase, and step the release over four edges for each of the four phases of the hold's first
edge. On release 3.2's RTL (34d9ba2) the run fails with 6 errors at 0.678 ns and 8 at 0.626 ns:

.. code-block:: text

   MISMATCH 56904.814 ns: ACC_IM_LO[4] write with a pass start held, hold from frame phase 3, release step 7: write
     answered OKAY, the pass left 4294967724, expected 4296590272 (written 4294967724 plus partial 1622548)
   MISMATCH 61820.742 ns: CAPTURE read with a pass start held, hold from frame phase 3, release step 7: answered OKAY
     after 146 wait cycles of hclk, more than 16

A capture or a pass now counts as running from the edge that accepts its start, in the low-word write's refusal, its
wait and its pending set, and in the capture memory lock. The following table gives the rounds of each sweep by outcome
at 0.678 ns, from the simulator's logs (the 0.626 ns runs give 6 OKAY and 10 ERROR on the mended RTL).

==================================  =======================  =======================
Sweep (16 rounds)                   Release 3.2's RTL        Release 3.3's RTL
==================================  =======================  =======================
Low-word write, pass start held     10 merged, 3 OKAY and    10 merged, 6 ERROR
                                    not merged, 3 ERROR
Capture read, pass start held       13 OKAY (3 after 146     10 OKAY, 6 ERROR
                                    waits), 3 ERROR
Capture read, capture start held    13 OKAY, 3 ERROR         10 OKAY, 6 ERROR
==================================  =======================  =======================

The capture-start sweep passes on both RTLs, because a read at the accepting edge is answered with the word in about 7
wait states while the capture still waits for its first frame. Its settling count of 1,000 frames keeps every round
before the first captured pair, so a read during a capture that writes is not in these cases. The cases use one
accumulator, one arrival phase and base lag 0, and do not read ``STATUS`` after the write. ``lag_search`` grows from 49
to 66 us of simulated time, and the bench keeps twelve runs.

3 Against release 3.2
=====================

Figures come from sign-off runs 75 and 80 and the own checks on their builds. The insertion delay is sign-off's mean
``clk`` arrival at the port registers at SS, and its spread is that of all ``clk`` registers in the path record of run
80. The ``scan_en`` slacks of release 3.3 come from own OpenSTA sessions on sign-off's layout and parasitics of run 80
in shift mode, whose worst slacks equal sign-off's. Release 3.2's came from the flow's final extraction.

==================================  ===============  ===============
Figure                              Release 3.2      Release 3.3
==================================  ===============  ===============
Synthesized cells                   89,002           88,915
Placed cells                        94,073           94,810
Standard-cell area (um2)            14,168.9         14,261.1
Power at the workload (mW)          88.40            88.54
Clock / sequential (mW)             9.23 / 20.55     9.45 / 20.34
Combinational / SRAMs (mW)          12.73 / 45.89    12.87 / 45.88
Setup at SS, func (ps)              +5.05            +5.06
Hold at FF / TT / SS (ps)           +7.27 / +15.0 /  +7.33 / +11.8 /
                                    +23.7            +16.2
Static IR drop                      1.52%            1.51%
Hold buffers                        909              1,102
Wire length (um)                    423,376          417,666
SRAM input hold, worst at FF (ps)   7.3              8.2
Gate enable setup, worst at SS      92.3             88.5
(ps)
Spares                              2,556 in 142     2,502 in 139
                                    groups           groups
Spare reach (um)                    14.6             14.9
SLVT share                          6.51%            4.91%
scan_en delay buffers               15               13
scan_en shift setup at SS (ps)      5,899.7          5,761.6
scan_en shift hold at FF / SS (ps)  37.0 / 108.3     23.6 / 73.0
Coverage, lines / branches          99.5% / 99.5%    99.5% / 99.5%
Mutants, all / control              29 of 30, 20 of  29 of 30, 20 of
                                    20               20
Timed endpoints                     74,370           74,370
==================================  ===============  ===============

The mend touches only four conditions of the register block, yet the new layout has 193 more hold buffers and 2 fewer
``scan_en`` delay buffers, and its hold at SS is 7.5 ps lower. No run split these by cause. The tap search hung six SRAM clock buffers on the
nets of two others, which it allows. Those of ``g_chain[3]``, the calibration table and the capture memory hang on
``sram_clock_2`` (the clock of ``g_chain[2]``), and those of ``g_layer[2]``, ``g_layer[3]`` and the matrix table on
``sram_clock_5`` (the clock of ``g_layer[1]``). In release 3.2 only ``g_chain[3]``'s did so. This was read from the
final DEF's nets.

4 Sign-off
==========

The release commit 01058bc holds the RTL, bench, constraints, flow and views of run 80's build (final DEF sha256
bb512ebb1ec3). The following table gives the verdicts.

======  ========================================================  ===============================================
Run     Command                                                   Verdict
======  ========================================================  ===============================================
80      ``make signoff SIGNOFF_ARGS=--record`` on the main build  SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed
81      ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed; final DEF equal to the main build's
82      ``signoff run signoff/carillon.toml --release``           SIGNOFF PASS, 32 checks passed, record included
83      ``.ci/run`` in a fresh clone of 01058bc                   31 of 31 steps passed, 1,959 s of steps beside
                                                                  run 81 (32 min 39 s)
84      ``.ci/run`` in a fresh clone of f7067eb                   31 of 31 steps passed, 2,248 s of steps beside
                                                                  run 85's ``make`` (37 min 28 s)
85      ``make signoff SIGNOFF_ARGS=--record`` in a new build     SIGNOFF PASS, 31 checks passed; every own check
        folder of f7067eb                                         passed; final DEF equal to run 80's; the record
                                                                  rewrote runs/signoff.csv byte for byte
86      The bench's twelve runs at 0.678 and 0.626 ns, one at     All twelve BENCH PASS in each pass; times in
        a time, three passes, in a plain Verilator build of       the verification plan, section 2; sign-off
        f96e051; ``signoff run --only design,bench -j 8``         PARTIAL, design and bench passed, bench 87 s
======  ========================================================  ===============================================

In run 80 the own checks passed: feed points, spares (2,502, reach 14.9 um), views-check, pin order, LEF pins,
SRAM clock report at SS and FF, SLVT 4.91%, clocks, scan (16 chains, 1,015 cycles), reset on the RTL and the
synthesized netlist, gating on the RTL and the final netlist, the bench on the final netlist 12 of 12 at 0.678 and
0.626 ns, floorplan, and ``make equiv`` EQUIVALENT. Antenna and levels were not applicable (the kit has no antenna
rules, and no macro is a hardened block).

Commit f7067eb differs from 01058bc in documents alone. Runs 84 and 85 ran on a replacement machine with the same tool
versions (tools/README.rst). Run 85's own checks gave run 80's figures, among them views-check's propagated input hold
in the small chip top of -38.8 ps, and its whole make signoff took 43 min 58 s.

Run 86 timed the bench on f96e051 (its bench and RTL are those of 01058bc) on the same machine with nothing else
running. The plain build was ``verilator --binary --timing`` of the file list that scripts/bench_periods.py writes
(Verilator 5.046, 297 s to build on 8 threads); each run's time is the wall time of its simulation alone. Against the
times measured in a build of 674c308, before the accept-edge cases added 17 us of simulated time to ``lag_search``
(2.2 to 3.0 seconds at either period, all twelve 22.4 seconds at 0.678 ns and 26.9 seconds at 0.626 ns),
``lag_search`` takes 3.0 to 4.2 seconds, while the totals of all twelve vary between passes by more than they grew.
