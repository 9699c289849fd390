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
59      b617c5f     ``make trials`` at one thread each on the committed flow: the trial table of section 2
60a     a25cde5*    full flow at 85% (k = 235): setup +5.0 ps at SS, hold +8.3 ps at FF, router DRC 0
60b     a25cde5*    full flow at 88% (k = 231, four threads): setup +5.0 ps, hold +8.1 ps, router DRC 0
60c     1771a85     ``make`` at 88%: setup +5.0 ps, hold +8.1 ps; ``make check-spares`` failed (aoi21 16.0 um,
                    oai21 16.1 um) and ``make check-floorplan`` failed (``tx_hold`` at 0.38 of the north edge)
60      b617c5f     ``make`` at 88% with the spares fixed after placement: setup +5.0 ps, hold +8.7 ps, no
                    global-route overflow, router DRC 0; every own check passed
61      44dd718     release 1.4 rebuilt by ``make`` in a copy of 44dd718 (final DEF a2d4b2946994, release 1.3's
                    start copied in), then ``signoff --only power``: 121.03 mW, the split of section 5
62      b617c5f*    whole sign-off on the build of run 60, with its views, feed points and spare list in the
                    working copy: 31 checks passed, record failed (figures of release 2.0)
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

   =====  ===============  =======  =======  ===========  =========  =======  ========  =========  =========  =======
   Trial  Die (um)         Die um2  Util. %  Density %    WNS place  WNS GRT  Hold GRT  Hold buf.  Overflow   Wire um
   =====  ===============  =======  =======  ===========  =========  =======  ========  =========  =========  =======
   70%    211.41 x 140.94  29,796   70.20    60.8 / 65.7  -19.3      -1.3     +10.0     1452       0 / 3 / 0  636,803
   73%    207.36 x 138.24  28,665   72.99    64.0 / 68.9  -39.1      -13.1    +9.5      948        1 / 1 / 1  619,489
   76%    203.31 x 135.54  27,557   75.95    67.6 / 72.8  -12.7      +7.1     +9.6      953        0 / 1 / 0  601,828
   79%    199.26 x 132.84  26,470   79.10    71.4 / 75.5  +16.1      +3.4     +9.2      1296       0 / - / 0  592,518
   82%    196.02 x 130.68  25,616   81.76    74.7 / 78.9  +31.9      -0.6     +10.0     1549       0 / 4 / 0  582,846
   85%    191.97 x 127.98  24,568   85.27    79.2 / 83.6  +16.9      +0.8     +9.7      1614       0 / 6 / 0  580,586
   88%    188.73 x 125.82  23,746   88.25    83.2 / 87.7  +8.3       +0.1     +9.8      1343       0 / 9 / 0  582,523
   =====  ===============  =======  =======  ===========  =========  =======  ========  =========  =========  =======

   =====  =============  =============  =============  =============  =============  =============  =============
   Layer  70% use / ovf  73% use / ovf  76% use / ovf  79% use / ovf  82% use / ovf  85% use / ovf  88% use / ovf
   =====  =============  =============  =============  =============  =============  =============  =============
   M1     0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0      0.00% / 0
   M2     19.33% / 0     19.92% / 0     20.61% / 0     21.14% / 0     21.58% / 0     23.10% / 0     24.43% / 0
   M3     27.92% / 0     28.41% / 0     28.64% / 0     29.72% / 0     29.90% / 0     31.38% / 0     32.79% / 0
   M4     28.91% / 0     29.74% / 0     30.57% / 0     33.03% / 0     34.05% / 0     36.07% / 0     37.87% / 0
   M5     16.57% / 0     16.38% / 0     16.54% / 0     16.97% / 0     17.43% / 0     17.95% / 0     18.82% / 0
   M6     20.33% / 0     20.81% / 1     20.84% / 0     21.67% / 0     21.96% / 0     22.78% / 0     24.31% / 0
   M7     18.46% / 0     18.79% / 0     18.90% / 0     17.48% / 0     18.34% / 0     19.54% / 0     19.56% / 0
   Total  22.22% / 0     22.60% / 1     22.90% / 0     23.59% / 0     24.08% / 0     25.26% / 0     26.40% / 0
   =====  =============  =============  =============  =============  =============  =============  =============

Run 59a and run 59b gave the same verdicts by the rule, with other figures: the router and the placer repeat exactly
only at a fixed thread count, and the trials of 59a ran at three and six threads. In run 59 the 73% trial placed at
-39.1 ps, outside the 5% of the period (-33.9 ps), and kept one gcell edge over capacity after rerouting (its first pass
had one on M6); every other trial meets the rule. The busiest layer is M4 in every trial, at 28.9% of its capacity at
70% and 37.9% at 88%; no layer is short of tracks. Placed setup does not worsen with density: the shorter wires of the
denser trials repay the crowding.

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

4 Layout of run 60
==================

The following table gives the stages of run 60 (flow stage reports, SS and FF).

===================  ================  ===============  ==============================================
Stage                Setup at SS (ps)  Hold at FF (ps)  Note
===================  ================  ===============  ==============================================
Placement            +8.3              --               ideal clocks, placement estimate
Behind the tree      +25.7             +10.0            1,342 hold buffers in the final layout
Global route         +0.1              +9.8             no overflow left after rerouting
Routed               +15.4             +7.7             router DRC 0
Leakage stage        +5.0              +7.7             guard 5 ps
ECO round            +5.0              +8.7             6 nets changed
===================  ================  ===============  ==============================================

Own checks on run 60: ``make check-spares`` passes (2,592 spares in 144 groups, reach 13.4 to 14.8 um);
``make check-floorplan`` passes (88.25% at the floorplan, 16 chains in tree order); ``make check-pin-order`` passes
(every port on its edge and in the order of release 2.0's abstract, ``clk`` 0.015 um from the centre of the south
edge); ``make -f tools/checks.mk checks`` passes (SLVT 4.79%, clocks, scan shift of 16 chains in 991 cycles, four-state
reset on the RTL and the synthesized netlist); ``make equiv`` proves the final netlist equal to the RTL.

Run 62, the whole sign-off on that build, passed 31 checks, among them bench, gatesim, coverage, mutants, slack,
clocks, frozen, equiv, drc, lvs, ir and goals, and failed only the record, whose figures are release 2.0's:

.. code-block:: text

   fail period_ns: 0.678, recorded as 0.626 (within 0.0125)
   fail power_mw: 120.48, recorded as 130.62 (within 2.61)
   fail synth_cells: 88899, recorded as 92901 (within 1.86e+03)
   fail wire_length_um: 4.171e+05, recorded as 4.8487e+05 (within 9.7e+03)
   SIGNOFF FAIL carillon (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Its figures: setup +5.07 ps at SS in ``func``, hold +8.74 ps at FF, shift setup +394.3 ps at SS, static drop 14.2 mV
(2.02%), 94,968 placed cells at 91.4% of the core, DRC 0.

5 Against release 1.4
=====================

Release 1.4 has the same RTL and grade in the old slot. Its figures come from run 44's record (runs/26_release14.rst,
runs/signoff.csv at 6d82aee) and run 61; release 3.0's from run 62.

==================================  ==================  ==================  ======================
Figure                              Release 1.4         Release 3.0         Change
==================================  ==================  ==================  ======================
Die area                            31,650.7 um2        23,746.0 um2        -7,904.7 um2 (-25.0%)
Core area                           31,181.8 um2        23,340.1 um2        -7,841.7 um2 (-25.1%)
Standard-cell area                  14,169.8 um2        14,189.8 um2        +20.0 um2 (+0.1%)
Placed standard cells               94,717              94,968              +251
Spare cells                         3,060, 9 used       2,592, none used    -468
Wire length                         462,431 um          417,097 um          -45,334 um (-9.8%)
Power at the workload               121.03 mW           120.48 mW           -0.55 mW
Clock network                       9.29 mW             8.86 mW             -0.43 mW
Sequential                          20.03 mW            19.77 mW            -0.26 mW
Combinational                       13.36 mW            13.52 mW            +0.17 mW
Macros (SRAMs)                      78.35 mW            78.32 mW            -0.02 mW
Leakage at TT                       1.594 mW            1.600 mW            +0.006 mW
Hold buffers                        1,390               1,342               -48
Setup at SS, func                   +15.92 ps           +5.07 ps            guard 20 ps against 5 ps
Hold at FF                          +8.61 ps            +8.74 ps
Static IR drop                      2.01%               2.02%
SLVT share                          5.93%               4.79%
Synthesized cells                   87,741              88,899
==================================  ==================  ==================  ======================

The standard cells are the same, within 0.1%, and the outline alone shrinks. Wire length falls by a tenth with the
shorter spans. Power falls by 0.55 mW, mostly on the clock network (shorter tree, 218.7 ps against 249.1 ps of mean
insertion) and the registers; the combinational logic draws a little more at the higher cell density. Release 1.4's
recovery stages worked every path down to a 20 ps guard and release 3.0's to 5 ps, as release 2.0's, so the setup
figures differ by design. The hold buffers are release 1.3's layout for release 1.4 (make hold-classes on run 40),
and 504 of release 3.0's 1,342 serve the ``layer_data`` inputs on the west edge.

6 Clocks
========

The ``clk`` tree reaches the registers at 218.7 ps on average at SS (release 1.4: 249.1 ps) with 27.9 ps of skew
(37.0 ps) by sign-off's clocks check, and 43.9 ps of clock slew at TT against the limit of 60 ps. ``make path-causes``
on run 62 gives the launch clocks of the ten worst setup paths 6.8 to 27.5 ps after their capture clocks (mean 14.5 ps),
against 11.2 to 43.9 ps (mean 23.2 ps) in release 1.4 (runs/25_release13.rst, whose layout release 1.4 keeps). Over the
worst 200 paths the figure is -1.3 to 41.4 ps (median 17.0 ps); 189 have logic depth and 11 the late launch as their
main cause, and none passes an SRAM, a port or a reset.

The Liberty model gives ``hclk`` a minimum period of 676.5 ps at SS and 364.7 ps at FF, against 814.7 and 451.7 ps in
release 2.0 and 525.9 and 291.5 ps in release 1.4. Its worst path is the one of release 2.0, the load enable of the
bridge's held data from ``u_ahb_slave.state_q[0]`` to ``u_reg_bridge.xfer_wdata_q[26]``, now through one inverter,
one buffer and one inverter of the repair with a data path of 661.6 ps (release 2.0: seven buffers, 775.2 ps). The 47
held address, write-data and direction registers lie within 40.0 um of height and 14.6 um of width, near release 1.4's 35.4 um
and far from release 2.0's 82.6 um, so they were left where placement put them. The arc leaves 1,789 ps to the
2.5 ns period at SS without derate.
