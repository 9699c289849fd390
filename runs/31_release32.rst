..
   ==========================================================================
   31_release32.rst                 Release 3.2: reset report, captures, scan_en
   ==========================================================================

###############################################################
Runs 74 to 78: Release 3.2, Reset Report, Captures and scan_en
###############################################################

1 Runs
======

Release 3.2 is release 3.1 with three faults mended: a compute reset shorter than an ``hclk`` period could leave a
waiting AHB access stalled for good, the high-word capture of a low-word read was one register for all accumulators,
and case analysis held ``scan_en`` in both modes, so its shift budget was never timed. The block was laid out once
more by the full flow in release 3.1's outline with its pins. Flow runs used eight threads, simulations one. A star
marks a working copy ahead of the commit named. The following table lists the runs.

======  ==========  =============================================================================================
Run     Commit      Purpose and result
======  ==========  =============================================================================================
74a     a105c9f     ``make`` in a new build folder: release 3.1 rebuilt, final DEF equal to run 71's (sha256
                    1952c0116b5d); then ``scan_en`` timed on it with the new shift constraints
74b     3c3d206*    ``make`` from synthesis, stopped at the leakage stage: the flow reads shift on top of func, so
                    func's case value on ``scan_en`` stayed and no delay buffer went in
74      966ba67     ``make`` from the tree on run 74b's placement: 15 delay buffers, setup +5.0 ps at SS, hold
                    +8.0 ps at FF (the flow's ECO report), router DRC 0
74t     966ba67     ``signoff run --only`` the timing group and crossings on run 74: 9 checks passed
75      966ba67*    ``make views release-views spare-list`` and ``make signoff SIGNOFF_ARGS=--record`` on the main
                    build: 30 checks passed, design failed on 14 bench runs (at most 12); every own check passed
76      e94695b     ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build folder
77      e94695b     ``signoff run signoff/carillon.toml --release`` on the build of run 76
78      e94695b     ``.ci/run`` in a fresh clone, empty HOME and build folder, beside run 76
======  ==========  =============================================================================================

2 Compute reset report
======================

The fabric half of the bridge sampled the internal compute reset through a two-stage ``hclk`` synchronizer. That reset
lasts exactly as many ``clk`` cycles as the reset synchronizer sampled the pin low: at the minimum pulse 2,504 ps at
626 ps, 4 ps more than an ``hclk`` period, and 2,034 ps at 678 ps when a falling pin resolves late in the first stage.
With no ``hclk`` edge inside it, the compute half reset and cleared its armed state while the fabric half waited for an
acknowledge and the slave held ``ahb_hreadyout`` low until ``hresetn``.

The short-reset cases added to ``+test=reset_compute``, whose lines start with ``reset_short``, reproduce that on
release 3.1's RTL (a105c9f) at both periods:

.. code-block:: text

   MISMATCH 2205.711 ns: reset_short case 4 (INFO read at H0, internal reset of 4 clk cycles from 2 ps after H3,
     H4 2.51 ns after it): ahb_hreadyout still low 100 hclk cycles after the address phase
   reset_short: 19 cases, 10 stalled the bus                            (0.626 ns; 5 at 0.678 ns)

The compute domain now raises a report one ``clk`` edge after the reset and holds it until its acknowledge, synchronized
back from the fabric side, is high and the reset has ended. The report rises only with the acknowledge low, so a high
acknowledge always answers the present report, and a reset during a high acknowledge is kept pending and reported
again. A fabric reset clears the report. A second set of cases puts a second short reset 1 to 32 ``clk`` cycles after
the first, across the windows in which the report is still up, the acknowledge still high, and both down, and a third
overlaps fabric and compute resets in both orders. Two broken copies of the report logic (the report falling while a
reset is pending, and no pending reset while the acknowledge is high) pass the first 19 cases and fail the later ones.

3 Accumulator captures
======================

``regs`` kept one captured high part, tagged with the accumulator of the last low-word read. The new cases preset lag 0's
real accumulator just below a carry into bit 32, read ``ACC_RE_LO[0]``, read other low words and run a pass without
clear (the capture cases added to ``+test=lag_search``, whose lines start with ``acc_capture``). On
release 3.1's RTL:

.. code-block:: text

   MISMATCH 17077.167 ns: acc_capture with ACC_IM_LO[0] read between: ACC_RE_HI[0] after the pass gave 0000001a,
     expected 00000019 captured by the ACC_RE_LO[0] read (bits 39:32 are now 0000001a)
   BENCH FAIL: 6 errors in test acc_capture

Each accumulator, real and imaginary part of each of the 20 lags, now keeps its own 8-bit part and valid bit, 360
registers in place of 16, which with the report logic take the ``clk`` chains from 927 to 950 flip-flops.

Both sets of cases first ran as bench runs of their own. Sign-off's bench takes twelve runs at most, and run 75 failed
its design check on fourteen, so each set now follows its host run's own sequence after a reset of both domains. The
bench's frame and sample records grew from 16,384 to 32,768 entries for the longer ``lag_search``. On release 3.1's RTL
the grown ``reset_compute`` fails with 18 errors at 0.678 ns and 31 at 0.626 ns, and the grown ``lag_search`` with 6 at
each; on release 3.2's RTL all twelve runs pass at both periods.

4 scan_en in shift mode
=======================

The common constraints set case analysis on ``scan_en`` in both modes, which voids its input delays. The case value
now stands in functional mode only. Timed on release 3.1's layout (run 74a) with the new shift constraints, setup from
``scan_en`` had 5,840.6 ps at SS, but hold failed at 1,327 scan-enable pins at SS (worst -169.3 ps) and 1,571 at FF
(worst -105.5 ps):

.. code-block:: text

   Startpoint: scan_en (input port clocked by hclk)
   Endpoint: u_correlator.g_lag[1].u_lag.partial_im_q[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        72.25   72.25   clock network delay (propagated)
                82.55   data arrival time
       233.11  233.11   clock network delay (propagated)
               251.86   data required time
              -169.31   slack (VIOLATED)

The budget lets ``scan_en`` change at the mean ``hclk`` arrival, about 150 ps before the ``clk`` registers' clock, and
one flip-flop hung on the pin's own net. post_cts.tcl now puts BUFx2 buffers one at a time between the pin and the tree
until the worst shift hold slack from ``scan_en`` reaches twice the hold margin. Run 74b showed that the flow, which
reads shift on top of func, kept func's case value, so the shift branch of the constraints removes it. In run 74 the
chain took 15 buffers (16.2 to 18.5 ps each at SS). On the final layout the paths from ``scan_en`` have 5,899.7 ps of
setup slack at SS and 37.0 ps of hold slack at FF, 108.3 ps at SS (flow's final extraction). Sign-off's clocks check now
counts 14,251 ``clk`` registers on port paths in shift, all within its 500 ps.

5 Against release 3.1
=====================

Figures come from sign-off runs 70 and 75 and the own checks on their builds.

==================================  ===============  ===============
Figure                              Release 3.1      Release 3.2
==================================  ===============  ===============
Synthesized cells                   87,252           89,002
Placed cells                        92,811           94,073
Standard-cell area (um2)            13,957.5         14,168.9
Power at the workload (mW)          87.33            88.40
Clock / sequential (mW)             8.66 / 19.82     9.23 / 20.55
Combinational / SRAMs (mW)          12.97 / 45.88    12.73 / 45.89
Leakage (mW)                        1.604            1.621
Setup at SS, func (ps)              +5.04            +5.05
Hold at FF / TT / SS (ps)           +8.18 / +13.2 /  +7.27 / +15.0 /
                                    +23.2            +23.7
Static IR drop                      1.51%            1.52%
Hold buffers                        1,073            909
Wire length (um)                    405,823          423,376
SRAM input hold, worst at FF (ps)   8.8              7.3
Gate enable setup, worst at SS      65.9             92.3
(ps)
Spares                              2,520 in 140     2,556 in 142
                                    groups           groups
SLVT share                          5.42%            6.51%
Timed endpoints                     58,324           74,370
==================================  ===============  ===============

The wire length grows by 4.3%, and no run split that growth by cause. The outline, pins and feed points are release
3.1's, and views/carillon.lef is unchanged.

6 Sign-off
==========

The release commit e94695b holds the RTL, bench, constraints, flow and views of run 74's build. In a fresh clone of it
with an empty HOME and build folder, run 76 rebuilt the layout from the RTL, and its final DEF is equal to the main
build's (sha256 871f74a1382c). The following table gives the verdicts.

======  ========================================================  ===============================================
Run     Command                                                   Verdict
======  ========================================================  ===============================================
75      ``make signoff SIGNOFF_ARGS=--record`` on the main build  SIGNOFF FAIL, 30 checks passed, design failed:
        with fourteen bench runs                                  ``bench/runs: 14 runs (at most 12)``
76      ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed
77      ``signoff run signoff/carillon.toml --release``           SIGNOFF PASS, 32 checks passed, record included
78      ``.ci/run`` in a fresh clone of e94695b                   31 of 31 steps passed, 2,083 s of steps beside
                                                                  run 76 (34 min 43 s)
======  ========================================================  ===============================================

In run 76 the own checks passed: feed points, spares (2,556, reach 14.6 um), views-check, pin order, LEF pins (420 of 420 equal to
release 3.0's), SRAM clock report at SS and FF, SLVT 6.51%, clocks, scan (16 chains, 1,015 cycles), reset on the RTL
and the synthesized netlist, gating on the RTL and the final netlist, the bench on the final netlist 12 of 12 at 0.678
and 0.626 ns, floorplan, and ``make equiv`` EQUIVALENT. Antenna and levels were not applicable (the kit has no antenna
rules, and no macro is a hardened block). The own checks did not run the ``clip_edges`` sweep from 0.600 to 0.700 ns,
which ``make -f tools/checks.mk bench-periods`` runs and CI ran in run 78.
