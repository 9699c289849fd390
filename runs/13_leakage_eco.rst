..
   ==========================================================================
   13_leakage_eco.rst               Leakage recovery on the routed database
   ==========================================================================

#############################################
Run 21: Leakage Recovery by SLVT to LVT Swaps
#############################################

1 Run
=====

Run 21 was ``make NUM_CORES=4`` at commit 7e8876f, which rebuilt the block to the routed database of release 1.0 (its
final DEF equals that of run 16 below the first line) and then ran the new leakage stage (``make leakage``,
flow/leakage_eco.tcl) and the GDS from it. The stage's setup guard was 12 ps and its hold guard 0 ps. The sign-off
command then judged timing alone, once, with ``signoff run signoff/carillon.toml --only timing --out build/so_leak``.
That run read a build made before the stage read its constraints a second time (section 3). The final DEF of that
build and of commits b14fa8d and 7e8876f is the same file (SHA-256 0af32cffa22a), so the run judged the layout that
the committed flow writes.

2 Cause and Fix
===============

Standard cells took 262.5 uW of the block's 1.68 mW of leakage at TT in release 1.0, although only 13.29% of them
were SLVT, because an SLVT cell of ASAP7 leaks about ten times as much as its LVT twin at TT (INVx2, 10.2 nW against
1.0 nW) and about six times at SS. Each SLVT master has an LVT twin of the same size and pin shapes in the kit's LEF, so
a swap changes no wire and needs neither legalization nor routing.

The stage reads the routed database with its SPEF at SS, FF and TT, and swaps SLVT cells to LVT in 15 batches, each
taking the cells whose worst path still has a given room over the guard (150 ps down to 2 ps). After each batch the
block is timed again in func and shift. A path that fails the setup guard or hold gives back the batch's cell on it
with the longest delay, or, where no batch cell lies on it, the batch's cells in its fan-in, since the timer merges
slews at each pin. A cell given back is not tried again. Clock tree cells are never swapped. A new slew, capacitance
or fanout violation gives back its driver. Before any swap the stage compares every SLVT master with its twin, and it
found all 200 alike. The same comparison called INVx1_ASAP7_75t_SL unlike INVx2_ASAP7_75t_L and NAND2xp5_ASAP7_75t_SL
unlike NAND2xp33_ASAP7_75t_L when given those wrong pairs once.

The guard comes from the release 1.0 layout, where the flow read 2.8 to 7.2 ps less setup slack at SS than the
sign-off command at the command's ten worst endpoints (flow 31.4 ps, sign-off 37.5 ps). The guard of 12 ps takes no
credit for that offset and keeps 2 ps more than the 10 ps that sign-off must show, because the swaps leave many
endpoints at the guard. The flow then read 12.0 ps and the sign-off command 13.4 ps, an offset of only 1.4 ps.

Cells were not downsized. Resizing changes the footprint, so it needs legalization and an incremental reroute of a
block that the router finished with no violation, and it would act mainly on LVT cells, which leak about a tenth as
much. The remaining 3,784 SLVT cells leak about 32 uW and the 96,520 LVT cells about 117 uW at TT (estimates from the
saving per swap).

3 Reports
=========

The stage printed these lines (build/carillon/leakage.rpt.log).

::

    Leakage ECO: 200 SLVT masters with an LVT twin, 0 unlike
    Leakage ECO: 13327 SLVT cells may take their twin
    Leakage ECO: cells swapped SLVT to LVT 9543 of 13327, given back 3076, resized 0
    Leakage ECO: SLVT share 3.77% (3784 of 100304 standard cells)
    Leakage ECO: standard-cell leakage at TT 221.95 uW -> 149.34 uW (-32.7%)
    Leakage ECO: standard-cell leakage at SS 1724.62 uW -> 1311.99 uW (-23.9%)

The sign-off command gave these lines.

::

    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  clocks       16 of 16 items passed, 680 s
    figures: period_ns=0.678 setup_slack_ns=0.013413 hold_slack_ns=0.004824 timed_endpoints=57738 ...
    SIGNOFF PARTIAL carillon (not signed off): 8 passed; not run: lock, design, bench, ...

Of the 9,543 swapped cells, 2,099 are full adders, 1,633 inverters, 382 buffers and 323 scan flip-flops. The first
three batches (room 70 ps and more) kept every cell, and the batch of 50 ps brought setup to the guard. Later batches
kept fewer cells each, and the last (2 ps) kept 7 of 552.

The port budgets count from the registers' mean clock arrival as it stands when the constraints are read. Read after
the parasitics, they gave the hop from scan_in[9], the worst hold path, 3.72 ps at FF on both databases, against
0.45 ps (routed) and 2.95 ps (swapped) when read before them, as the flow's timing script does. Sign-off read 4.8 ps
on both. The stage reads the constraints again after the parasitics, so that its figures do not move with each mode
change, and the flow's figures below come from fresh sessions of stage_timing.tcl, with TIMING_SDC set to each
mode's file.

4 Results
=========

The following table compares the routed database with the swapped one. Leakage is from report_power with the TT and
SS libraries and no activity file, so it stands below the sign-off's 262.5 uW, which comes from the workload's
activity. Flow timing is from build/carillon/final_timing.rpt and build/carillon/leakage_timing.rpt (func), from the
same script on the shift constraints, and for hclk from the stage's own report (build/carillon/leakage.rpt). Times
are in ps.

==========================================  =============  ============  ========
Figure                                      Routed         Swapped       Change
==========================================  =============  ============  ========
Standard-cell leakage at TT (uW)            221.95         149.34        -32.7%
Standard-cell leakage at SS (uW)            1,724.62       1,311.99      -23.9%
Block leakage at TT (uW)                    1,639.85       1,567.24      -4.4%
Block leakage at SS (uW)                    3,142.52       2,729.89      -13.1%
SLVT share (scripts/slvt_share.py)          13.29%         3.77%
Flow setup WNS, func, SS                    +31.4          +12.0
Flow setup TNS, func, SS                    0              0
Flow hold WNS, func, SS / FF                +11.8 / +0.5   +15.1 / +2.9
Flow setup WNS, shift, SS                   +401.9         +400.2
Flow hold WNS, shift, SS / FF               +11.8 / +0.5   +15.1 / +2.9
Flow setup WNS to hclk, func, SS            +449.0         +449.0
Sign-off setup slack, func, SS              +37.5          +13.4
Sign-off setup slack, shift, SS             --             +397.8
Sign-off hold slack, func and shift, FF     +4.8           +4.8
Sign-off hold slack, func and shift, SS     +17.3          +17.7
==========================================  =============  ============  ========

The routed column's sign-off figures are those of run 16 and runs/07_scan_hold_buffers.rst. Scaled by the same ratio, the sign-off's 262.5 uW would
become about 176.6 uW, 32.7% less, but that is an estimate, because no power check was run on the swapped layout.
The worst hold path at sign-off is still the scan hop from a scan input port (runs/07_scan_hold_buffers.rst), which
the swaps do not touch. The least slew and capacitance slack over the limit stayed at 0.349 and 0.494 of the limit.

The swapped netlist (build/carillon/final.v) was proved equal to the RTL by ``make equiv`` (exit 0, at scan_en = 0).
On the swapped layout ``make -f tools/checks.mk check-slvt check-clocks check-scan`` gave these lines, and ``make
views`` wrote the LEF and SDC views equal to the committed ones and new Liberty models.

::

    SLVT share 3.77% (limit 25.00%)
    CLOCK PASS
    SCAN PASS 16 chains, 982 cycles

5 Not Checked
=============

The whole sign-off was not run, so power, IR drop, DRC, LVS, the rebuilt views and the record were not judged on the
swapped layout. A whole run will fail the record check until runs/signoff.csv takes the new setup slack and power, and
the rebuilt check until views/ takes the two Liberty models that ``make views`` writes from the swapped database.
Swaps change no wire, but the GDS was not read by the sign-off's DRC and LVS. Leakage with the workload's activity was
not measured, and downsizing was not tried.
