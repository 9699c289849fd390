..
   ==========================================================================
   29_release30.rst                 Release 3.0: the small outline
   ==========================================================================

##################################################
Runs 59 to 65: Release 3.0, an Area Derivative
##################################################

1 Runs
======

Release 3.0 builds revision 3 anew by the full flow with ``clk`` at 678 ps, in the smallest 3:2 outline that closed.
Every flow run used eight threads unless the table says otherwise; the trials of ``make trials`` run side by side at
one thread each. A star marks a working copy ahead of the commit named. The following table lists the runs.

======  ==========  =============================================================================================
Run     Commit      Purpose and result
======  ==========  =============================================================================================
59a     a25cde5*    first trials at 70, 73, 76 and 79% (three threads each), then 82 and 85% (six) and 88%
                    (six), before the centred straps and the tx_hold anchor: every trial from 73% on met the
                    rule, 70% kept one overflow
59b     1771a85     ``make trials`` at one thread each: as 59a, but 73% kept one overflow
59c     b617c5f     ``make trials`` at one thread each: 73% placed at -39.1 ps and kept one overflow
59      bd51230     ``make trials`` at one thread each on the released flow: the trial table of section 2
60a     a25cde5*    full flow at 85% (k = 235): setup +5.0 ps at SS, hold +8.3 ps at FF, router DRC 0
60b     a25cde5*    full flow at 88% (k = 231, four threads): setup +5.0 ps, hold +8.1 ps, router DRC 0
60c     1771a85     ``make`` at 88%: setup +5.0 ps, hold +8.1 ps; ``make check-spares`` failed (aoi21 16.0 um,
                    oai21 16.1 um) and ``make check-floorplan`` failed (``tx_hold`` at 0.38 of the north edge)
60d     b617c5f     ``make`` at 88% with the spares fixed after placement: setup +5.0 ps, hold +8.7 ps, no
                    global-route overflow, router DRC 0; every own check passed, but ``make ci-gate`` failed
                    flow.supply on 55 M4 to M5 vias that the SRAM grid left out (PDN-0110)
60e     b617c5f*    the M5 pattern stepped clear of the SRAM sides: no PDN-0110, but one gcell edge over the
                    M6 reserve after global routing
60      bd51230     M6 reserve 5%: setup +5.0 ps, hold +8.1 ps, no global-route overflow, router DRC 0; every
                    own check and the CI gate passed
61      44dd718     release 1.4 rebuilt by ``make`` in a copy of 44dd718 (final DEF a2d4b2946994, release 1.3's
                    start copied in), then ``signoff --only power``: 121.03 mW, the split of section 5
62      b617c5f*    whole sign-off on the build of run 60d, with its views, feed points and spare list in the
                    working copy: 31 checks passed, record failed (figures of release 2.0)
63      f728933     ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build folder
64      f728933     ``signoff run signoff/carillon.toml --release`` on the build of run 63
65a     e17a35e     ``.ci/run`` in a fresh clone, empty HOME and build folder: the bench-period self-test
                    failed, because the bench-period check refuses a period list without design.json's
                    0.678 ns; the run was stopped at the flow step
65      8938cc6     ``.ci/run`` in a fresh clone, empty HOME and build folder, with the self-test's periods
                    and the feed-point self-test's expected points for the new outline: 23 of 23 steps passed
======  ==========  =============================================================================================

2 Trials
========

Each trial (``make trials``, tools/trial_table.py) sizes a 3:2 outline from the 678 ps scan netlist (13,576 um2 of
cells, 7,022 um2 of SRAMs) at its starting utilization, arranges the macros, maps the ports and builds the grid, then
places with the spare field and scan, builds the clock tree, repairs hold and global-routes. Its placement density is
ten and a half points over its standard-cell density outside the macros. The table of run 59, as the script wrote it,
follows. Density is the standard-cell share of the core outside the macros at the floorplan and after global routing.
Setup is at SS in mode ``func`` on the placement estimate with ideal clocks (place) and on the global routes behind the
tree (GRT); hold is at FF on the global routes. Hold buffers are those that the repairs behind the tree and at global
route inserted. Overflow gives the router's first pass, the overflow that its last incremental session left, and the
gcell edges still over capacity after its rerouting passes (the final figure).

.. code-block:: text

   =====  ===============  =======  =======  ===========  =========  =======  ========  =========  ==========  =======
   Trial  Die (um)         Die um2  Util. %  Density %    WNS place  WNS GRT  Hold GRT  Hold buf.  Overflow    Wire um
   =====  ===============  =======  =======  ===========  =========  =======  ========  =========  ==========  =======
   70%    211.41 x 140.94  29,796   70.20    60.8 / 65.6  -19.5      +1.9     +9.7      1175       0 / 6 / 0   634,298
   73%    207.36 x 138.24  28,665   72.99    64.0 / 69.2  -39.9      -1.4     +10.0     1440       1 / 4 / 1   626,215
   76%    203.31 x 135.54  27,557   75.95    67.6 / 72.8  -12.0      -2.1     +10.0     1198       0 / 4 / 0   603,866
   79%    199.26 x 132.84  26,470   79.10    71.4 / 75.5  +14.8      +1.9     +10.0     1343       0 / 5 / 0   588,297
   82%    196.02 x 130.68  25,616   81.76    74.7 / 78.9  +31.5      -7.2     +8.8      967        0 / 9 / 0   583,632
   85%    191.97 x 127.98  24,568   85.27    79.2 / 83.3  +16.0      +4.9     +8.6      1026       0 / 4 / 0   578,674
   88%    188.73 x 125.82  23,746   88.25    83.2 / 88.3  +6.3       +2.3     +9.6      1529       0 / 15 / 0  593,659
   =====  ===============  =======  =======  ===========  =========  =======  ========  =========  ==========  =======

   =====  =============  =============  =============  =============  =============  =============  =============
   Layer  70% use / ovf  73% use / ovf  76% use / ovf  79% use / ovf  82% use / ovf  85% use / ovf  88% use / ovf
   =====  =============  =============  =============  =============  =============  =============  =============
   M1     0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0
   M2     19.36% / 0     20.26% / 0     20.61% / 0     20.63% / 0     21.43% / 0     23.10% / 0     24.67% / 0
   M3     28.05% / 0     28.59% / 0     28.78% / 0     29.22% / 0     29.99% / 0     31.10% / 0     33.20% / 0
   M4     28.88% / 0     30.12% / 1     30.71% / 0     32.88% / 0     34.00% / 0     35.72% / 0     38.83% / 0
   M5     16.47% / 0     16.83% / 0     16.67% / 0     16.95% / 0     17.20% / 0     17.78% / 0     19.15% / 0
   M6     20.46% / 0     21.33% / 0     20.80% / 0     21.39% / 0     21.69% / 0     22.71% / 0     24.82% / 0
   M7     18.91% / 0     18.97% / 0     18.72% / 0     17.25% / 0     18.16% / 0     19.67% / 0     20.15% / 0
   Total  22.31% / 0     22.94% / 1     22.94% / 0     23.31% / 0     23.95% / 0     25.11% / 0     26.90% / 0
   =====  =============  =============  =============  =============  =============  =============  =============

Runs 59a to 59c gave the same verdicts by the rule, with other figures: the router and the placer repeat exactly only
at a fixed thread count and setting, and the trials of 59a ran at three and six threads and before the grid's changes.
In run 59 the 73% trial placed at -39.9 ps, outside the 5% of the period (-33.9 ps), and kept one gcell edge over
capacity after rerouting (its first pass had one on M4); every other trial meets the rule. The busiest layer is M4 in
every trial, at 28.9% of its capacity at 70% and 38.8% at 88%, and no layer is short of tracks. Placed setup does not
worsen with density, since the shorter wires of the denser trials repay the crowding. The 88% trial is the layout of
run 60 up to global route, with the same figures.

3 Outline
=========

The rule of the specification (section 8.2) takes the smallest trial that global-routes with no overflow and places
within 5% of the period: 88%, k = 231. The next three-point step, 91%, would give a core of 183.87 um, narrower than
the 185.6 um that the macro arrangement along the data flow needs, so the trials stop there. The outline is a die of
188.73 x 125.82 um (23,746.0 um2) and a core of 187.11 x 124.74 um, 88.25% full at the floorplan.

Run 60a took 85% through the whole flow first, and run 60b 88%; both closed with the same margins, so the smaller was
taken. Run 60c, the first run of the committed 88% flow, failed two own checks:

* ``make check-spares``: the legalizations behind the tree, at global route and in the ECO round moved 756 of 2,376
  spares by up to 4.6 um, and took aoi21 and oai21 from 15.1 and 15.4 um at placement to 16.0 and 16.1 um, both at
  input buffers of the west edge. flow/lock_spares.tcl now fixes every spare once placement has legalized it, and the
  field adds a gap group where a point of its grid lies over 12.5 um from a datapath group (13.5 um before): 144 groups
  and 2,592 spares in place of 132 and 2,376, and the largest reach 14.7 um.
* ``make check-floorplan``: ``tx_hold`` stood at 0.38 of the north edge, not a third, because no anchor of the north
  edge moved. A third of the north edge is now an anchor of the port map, as the centre is on the south edge.

Run 60d then passed every own check, and run 62, the whole sign-off of its build, passed 31 checks and failed only the
record, whose figures were release 2.0's:

.. code-block:: text

   fail period_ns: 0.678, recorded as 0.626 (within 0.0125)
   fail power_mw: 120.48, recorded as 130.62 (within 2.61)
   fail synth_cells: 88899, recorded as 92901 (within 1.86e+03)
   fail wire_length_um: 4.171e+05, recorded as 4.8487e+05 (within 9.7e+03)
   SIGNOFF FAIL carillon (not signed off): 31 passed; failed: record; not applicable: antenna, levels

``make ci-gate`` on run 60d failed, on a warning that the sign-off's grid check had let pass:

.. code-block:: text

   FAIL  flow.supply                 supply connections
         2_4_floorplan_pdn.log: [WARNING PDN-0110] No via inserted between M4 and M5 at (137.6020, 4.0320) -
         (137.6420, 4.1280) on VDD
         ... and 45 more

The M5 pattern, centred in the core, put a VDD strap at x = 137.661 um, 0.12 um wide, across the calibration table's
east side at 137.69 um, and the SRAM grid found no M4 stripe under part of it. pdn.tcl now steps the centred pattern by
whole M5 tracks until every strap stands 0.3 um clear of every SRAM side: 38 tracks west at 88%, then a pitch east so
that it starts inside the core. Run 60e, with that grid, left one gcell edge a track over the adjusted capacity after
the router's rerouting passes, at the north end of the matrix table's east side (x = 106.6 to 107.2 um, the top gcell
row), where the probe's and precoder's nets cross the SRAM on M6, the only horizontal layer over it:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:28 usage:29 congestion:1
           bbox = (106.5900, 124.8300) - (107.1600, 125.8200) on Layer -
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

No pin is reached on M6, so its reserve went from 10% to 5%, and run 60 left no overflow. Run 59 repeats the trials
with both changes.

4 Layout of run 60
==================

The following table gives the stages of run 60 (flow stage reports, SS and FF).

===================  ================  ===============  ==============================================
Stage                Setup at SS (ps)  Hold at FF (ps)  Note
===================  ================  ===============  ==============================================
Placement            +6.3              --               ideal clocks, placement estimate
Behind the tree      +26.2             +10.0            1,530 hold buffers in the final layout
Global route         +2.3              +9.6             no overflow left after rerouting
Routed               +11.2             +5.1             router DRC 0
Leakage stage        +5.0              +5.1             guard 5 ps
ECO round            +5.0              +8.1             10 nets changed
===================  ================  ===============  ==============================================

Own checks on run 60: ``make check-spares`` passes (2,592 spares in 144 groups, reach 13.4 to 14.8 um);
``make check-floorplan`` passes (88.25% at the floorplan, 16 chains in tree order); ``make check-pin-order`` passes
(every port on its edge and in the order of release 2.0's abstract, ``clk`` 0.015 um from the centre of the south
edge); ``make ci-gate`` passes; ``make -f tools/checks.mk checks`` passes (SLVT 4.88%, clocks, scan shift of 16 chains in 991 cycles, four-state
reset on the RTL and the synthesized netlist); ``make equiv`` proves the final netlist equal to the RTL.

Run 63, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of f728933 with empty HOME and build folders, rebuilt
the layout of run 60 byte for byte (final DEF a3c769bc0c65) and passed, and renewed runs/signoff.csv:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 264 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carillon: 31 passed; not applicable: antenna, levels, record

Every own check of ``make signoff`` passed: the feed points, the spare list and reach, the chip read of the views, the
pin order, SLVT (4.88%), clocks, the scan shift of 16 chains, the four-state reset on the RTL and on the synthesized
netlist, the floorplan check, and ``make equiv`` (EQUIVALENT). Its figures: setup +5.01 ps at SS in ``func``, hold
+8.14 ps at FF (+13.7 ps at TT, +17.1 ps at SS), shift setup +386.0 ps at SS, static drop 14.8 mV (2.12%), 96,206
placed cells at 91.8% of the core, router and sign-off DRC 0, coverage 99.33% of lines and 99.21% of branches, mutants
29 of 30 (survivor 6) and control 20 of 20.

5 Against release 1.4
=====================

Release 1.4 has the same RTL and grade in the old slot. Its figures come from run 44's record (runs/26_release14.rst,
runs/signoff.csv at 6d82aee) and run 61; release 3.0's from run 62.

==================================  ==================  ==================  ======================
Figure                              Release 1.4         Release 3.0         Change
==================================  ==================  ==================  ======================
Die area                            31,650.7 um2        23,746.0 um2        -7,904.7 um2 (-25.0%)
Core area                           31,181.8 um2        23,340.1 um2        -7,841.7 um2 (-25.1%)
Standard-cell area                  14,169.8 um2        14,301.0 um2        +131.2 um2 (+0.9%)
Placed standard cells               94,717              96,206              +1,489
Spare cells                         3,060, 9 used       2,592, none used    -468
Wire length                         462,431 um          423,597 um          -38,834 um (-8.4%)
Power at the workload               121.03 mW           121.86 mW           +0.83 mW
Clock network                       9.29 mW             10.20 mW            +0.90 mW
Sequential                          20.03 mW            19.73 mW            -0.31 mW
Combinational                       13.36 mW            13.61 mW            +0.26 mW
Macros (SRAMs)                      78.35 mW            78.32 mW            -0.02 mW
Leakage at TT                       1.594 mW            1.609 mW            +0.015 mW
Hold buffers                        1,390               1,530               +140
Setup at SS, func                   +15.92 ps           +5.01 ps            guard 20 ps against 5 ps
Hold at FF                          +8.61 ps            +8.14 ps
Static IR drop                      2.01%               2.12%
SLVT share                          5.93%               4.88%
Synthesized cells                   87,741              88,899
==================================  ==================  ==================  ======================

The outline alone shrinks: the standard cells grow 0.9%, with 140 more hold buffers and the repair's buffers at the
higher density, and the wire length falls 8.4% with the shorter spans. Power rises 0.83 mW, nearly all on the clock
network, whose buffers are SLVT as in release 2.0 (release 1.4's are LVT); no run split that figure further. Release
1.4's recovery stages worked every path down to a 20 ps guard and release 3.0's to 5 ps, as release 2.0's, so the setup
figures differ by design. Release 1.4's hold buffers are those of release 1.3's layout, which it keeps (make
hold-classes), and 334 of release 3.0's 1,530 are driven by the ``layer_data`` inputs on the west edge.

6 Clocks
========

The ``clk`` tree reaches the registers at 225.6 ps on average at SS (release 1.4: 249.1 ps) with 33.8 ps of skew
(37.0 ps) by sign-off's clocks check, and 43.1 ps of clock slew at TT against the limit of 60 ps. ``make path-causes``
on run 63 gives the launch clocks of the ten worst setup paths 7.8 to 38.0 ps after their capture clocks (mean 22.3 ps),
against 11.2 to 43.9 ps (mean 23.2 ps) in release 1.4 (runs/25_release13.rst, whose layout release 1.4 keeps). Over the
worst 200 paths the figure is -3.6 to 39.0 ps (median 23.1 ps); 182 have logic depth and 18 the late launch as their
main cause, and none passes an SRAM, a port or a reset.

The Liberty model gives ``hclk`` a minimum period of 674.2 ps at SS and 368.5 ps at FF, against 814.7 and 451.7 ps in
release 2.0 and 525.9 and 291.5 ps in release 1.4. Its worst path, timed on the flow's final extraction at SS without
derate, is the one of release 2.0: the load enable of the bridge's held data, from ``u_ahb_slave.state_q[1]`` through
the AND3 that enables 26 loads and three repair stages (an inverter, a buffer and an inverter, fan-out 25, 24 and 22)
to ``u_reg_bridge.xfer_wdata_q[31]``, a data path of 660.9 ps (release 2.0: seven buffers, 775.2 ps). The 47 held
address, write-data and direction registers lie within 40.0 um of height and 15.4 um of width, near release 1.4's
35.4 um of height and far from release 2.0's 82.6 um, so they were left where placement put them. The path leaves
1,791 ps of the 2.5 ns period at SS.

7 Continuous integration
========================

Run 65a, ``.ci/run`` on the record commit e17a35e, failed the bench-period self-test in its second step:

.. code-block:: text

   FAIL bench-periods-selftest (1 s)
   BENCH PERIODS ERROR: the periods 0.626 leave out design.json's 0.678 ns

The self-test ran its planted faults at 0.626 ns alone, release 2.0's period, and the bench-period check refuses a
list without design.json's period. It now runs them at 0.678 and 0.626 ns and still finds each fault at 0.626 ns
(tools/checks.mk). The run was stopped, and the remaining self-tests were run on the main build first: the feed-point
self-test failed on its own expectation, a missing point at x = 209.098 um, which the stale list of the old outline's
width no longer misses against the new outline. It now expects release 3.0's first VDD strap (x = 3.109 um) among the
missing points and a listed point off every strap, and still refuses the stale list. Every other self-test and the
early sign-off passed on the main build. Run 65, on 8938cc6, passed its 23 steps in 858 s of steps (function 154 s, bench periods 102 s,
flow 391 s, early sign-off 112 s, equivalence 33 s).
