..
   ==========================================================================
   16_release11.rst                 Release 1.1: power and area recovery
   ==========================================================================

###################################################
Runs 22 to 25: Release 1.1, Power and Area Recovery
###################################################

1 Changes
=========

Release 1.1 keeps the RTL, the bench, the outline, the pins and the SRAM places of release 1.0, and changes the
implementation in three places.

* The scan chains are stitched again along the clock tree once it is built (``flow/scan_order.tcl``, runs 18a to 18f,
  runs/11_scan_order.rst).
* Each clock gate is placed at its registers, and the tree is built of BUFx4, BUFx8 and BUFx12 sized by load, with
  the leaves aimed at 62 ps of slew at SS (``flow/cts.tcl``, runs 19 and 20, runs/12_clock_tree.rst).
* A leakage stage on the routed database swaps SLVT cells to their LVT twins where the slack allows, with a setup
  guard of 12 ps in the flow (``flow/leakage_eco.tcl``, run 21, runs/13_leakage_eco.rst). Downsizing was not done
  (section 5).

The hold margin of the flow stays at 10 ps (doc/design_review.rst, LR-4).

2 Sign-off
==========

Run 22 was ``make gds`` and ``make views`` at commit fe3216f, followed by ``signoff run signoff/carillon.toml
--record``, on eight threads. It gave SIGNOFF PASS with 30 checks passed, the record renewed and not compared, and
frozen, antenna and levels not applicable. Its last lines follow.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 85 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carillon: 30 passed; not applicable: frozen, antenna, levels, record

On the same build the project's own checks passed: ``make -f tools/checks.mk checks`` (SLVT, clocks, scan shift
through 16 chains, four-state reset), ``make check-floorplan`` (which now also holds the clock-tree and final layouts to
the tree order), ``make views-check`` and ``make equiv`` (proved, exit code 0, at scan_en = 0).

3 Targets
=========

The following table gives each target of the job against the figure of run 22. Release 1.0 figures are those of run 17
(runs/10_release11_baseline.rst), and the 1.1 figures come from ``make power-record`` on run 22
(runs/14_release11_power.rst) unless the row says otherwise.

================================================  ==================  =================  ==================  ======
Target                                            Bound               Release 1.0        Release 1.1         Met
================================================  ==================  =================  ==================  ======
Hold buffers on scan hops                         at most 1,000       6,423              326                 yes
Hold buffers in all                               (given beside)      8,345              2,578               --
Clock tree power at the workload (mW)             at most 10.09       12.61              8.75 (-30.7%)       yes
Standard-cell leakage at TT (uW)                  at most 183.8       262.5              159.4 (-39.3%)      yes
Standard-cell leakage at SS (uW)                  (given beside)      2,012.9            1,386.1 (-31.1%)    --
Block leakage at TT (uW)                          (given beside)      1,680.4            1,577.3             --
SLVT share                                        at most 25%         13.29%             3.68%               yes
Setup slack at SS, func (ps)                      at least +10        +37.5              +14.6               yes
Hold slack, worst corner (ps)                     at least 0          +4.8 (FF)          +8.8 (FF)           yes
Latency, spread, interval, hold response          21, 0, 4, 1         21, 0, 4, 1        21, 0, 4, 1         yes
IR drop                                           at most 3%          2.00%              2.00%               yes
Die area (um2)                                    at most 31,651      31,650.7           31,650.7            yes
================================================  ==================  =================  ==================  ======

The clock tree's skew and insertion delay are given below from the sign-off's figures and the path records
(runs/08_paths_clocks_power.rst for release 1.0, runs/15_release11_paths.rst for 1.1).

==============================================  ===============  ===============
Figure                                          Release 1.0      Release 1.1
==============================================  ===============  ===============
Clock buffers of ``clk``                        1,217            726
Insertion delay of ``clk`` at SS, mean (ps)     217.7            265.4
Insertion delay of ``clk`` at FF, mean (ps)     129.7            152.2
Spread at the registers of ``clk``, SS (ps)     22.6             27.9
Clock-pin slew at TT (ps, limit 60)             23.5             43.7
Port-register skew, SS (ps, limit 33.9)         10.7             12.3
SRAM clock pins ahead of the registers (ps)     38               34
==============================================  ===============  ===============

4 Release 1.0 Against 1.1
=========================

The following table is the comparison section of runs/14_release11_power.rst, written by ``make power-record
SIGNOFF_DIR=build/signoff/carillon RECORD_RUN='run 22' POWER_BASELINE=runs/10_release11_baseline.json``.

==========================================  ===========  ===========  ======  ==========
Figure                                      Release 1.0  Release 1.1  Change  Change (%)
==========================================  ===========  ===========  ======  ==========
Standard cells                              100,304      94,042       -6,262  -6.2
Standard-cell area (um2)                    14,718.1     14,108.0     -610.1  -4.1
Hold buffers on scan hops                   6,423        326          -6,097  -94.9
Hold buffers elsewhere                      1,922        2,252        +330    +17.2
Hold buffers on scan hops, area (um2)       515.5        25.6         -489.9  -95.0
Hold buffers on scan hops, leakage TT (uW)  7.98         0.37         -7.61   -95.3
Clock buffers                               1,223        731          -492    -40.2
Clock buffers of clk                        1,217        726          -491    -40.3
Insertion delay of clk at SS (ps)           217.7        265.4        +47.7   +21.9
Spread of clk at SS (ps)                    22.6         27.9         +5.3    +23.2
Repair and port buffers                     3,645        3,661        +16     +0.4
SLVT share (%)                              13.29        3.68         -9.61   -72.3
Cells above the smallest master             8,817        7,584        -1,233  -14.0
Area above the smallest masters (um2)       226.2        212.7        -13.5   -6.0
Standard-cell leakage TT (uW)               262.5        159.4        -103.0  -39.3
Standard-cell leakage SS (uW)               2,012.9      1,386.1      -626.8  -31.1
SLVT leakage TT (uW)                        146.9        43.6         -103.3  -70.3
SRAM leakage TT (uW)                        1,417.9      1,417.9      +0.0    +0.0
Block leakage TT (uW)                       1,680.4      1,577.3      -103.0  -6.1
Block leakage SS (uW)                       3,430.8      2,804.0      -626.8  -18.3
Clock tree power (mW)                       12.61        8.75         -3.87   -30.7
Register power (mW)                         19.69        20.12        +0.42   +2.1
Combinational power (mW)                    15.45        14.58        -0.87   -5.6
SRAM power (mW)                             78.36        78.36        -0.00   -0.0
Block power (mW)                            126.12       121.80       -4.31   -3.4
==========================================  ===========  ===========  ======  ==========

The hold buffers elsewhere grew by 330, a cause that was not diagnosed. The registers draw 0.42 mW more, which the
slower clock edges at their pins explain (runs/12_clock_tree.rst, section 4).

5 Hand-off Views
================

``make views`` on run 22's layout wrote a LEF equal to that of release 1.0 byte for byte (``cmp``), so its SIZE and
every PIN are unchanged. The Liberty models changed, because the clock-tree arcs carry the new insertion delay and the
port arcs the new paths (``rst_n`` hold at SS 233.7 ps, against 203.1 ps). The SDC changed only in the reference pins of
the port delays, which name the register nearest the mean clock arrival of the new tree. The chip read of the views
(``make views-check``) gives the following slacks in ps for the path into ``layer_data[0]`` with propagated clocks and
no chip tree, which shows the larger insertion delay that the chip must balance.

======  ================  ================
Corner  Release 1.0 hold  Release 1.1 hold
======  ================  ================
SS      -66.8             -90.5
FF      -65.0             -74.2
======  ================  ================

6 Not Done or Not Checked
=========================

Cells were not downsized. Resizing on the routed database changes footprints and pin places, so it needs
legalization and new routing of the touched nets on a layout that routes with no violation now. The power record
finds 7,584 cells larger than the smallest master of their function in release 1.1, 212.7 um2 above those masters,
most of them LVT cells that leak about a tenth of an SLVT cell, so the saving left is at most 1.5% of the cell area.

The worst setup slack fell from +37.5 to +14.6 ps. The leakage stage spends the slack down to its 12 ps guard, and in
each of the ten worst paths the launch clock now arrives 19.8 to 40.6 ps after the capture clock across two clock
gates, against 13.5 to 28.3 ps in release 1.0 (runs/15_release11_paths.rst, section 2).

The estimates of release 1.0 still apply: power, IR drop and every SRAM path rest on typical-only SRAM views. The
flat reading of the models against the netlist was not repeated for 1.1.

7 Release Runs
==============

The release commit is 727cc5d, which holds the views, runs/signoff.csv and the records of run 22. Three runs were made
from fresh clones of it, each with an empty home folder and an empty build folder, on eight threads.

===  ================================================  =======================================================
Run  Command                                           Result
===  ================================================  =======================================================
23   ``make signoff``                                  SIGNOFF PASS, 31 checks, record included; every own
                                                       check passed (SLVT, clocks, scan, reset, floorplan,
                                                       equivalence)
24   ``signoff run signoff/carillon.toml --release``   SIGNOFF PASS, 31 checks, nothing open
     on the build of run 23
25   ``.ci/run`` in a second clone                     ci: 14 passed, 0 failed, 552 s of steps
===  ================================================  =======================================================

Run 23 gave a final DEF equal to that of run 22 below its first line (SHA-256 bc0a0b3ca863 for both), and the same
figures: setup +14.6 ps, hold +8.8 ps, 121.8 mW and 14,108 um2 of cells. Its last lines follow.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 93 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS carillon: 31 passed; not applicable: frozen, antenna, levels
   SLVT PASS
   SCAN PASS 16 chains, 982 cycles
   (make equiv: the equivalence prover exits 0)
