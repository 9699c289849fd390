..
   ==========================================================================
   releases.rst                     Releases of the carillon block
   ==========================================================================

##########################
Carillon-ULP Releases
##########################

Releases 1.0 to 2.0 are layouts for the same slot of the chip: their outline, pin shapes and pin order are those of
release 1.0. Release 3.0 is an area derivative in a smaller outline whose ports keep their edges and order. The
sections below give, for each release, its commits, its sign-off runs and what the chip takes anew. The table of runs
and their records is in runs/.

1 Release 1.0
=============

Release 1.0 was the first signed-off block as chip integration takes it, and it stays buildable from commit b81cbf2,
which its figures come from. Commit d99651b records its runs and changes only runs/ and this README. In a fresh clone
of b81cbf2, ``make signoff`` (run 13) rebuilt the block to GDS with a final DEF equal to that of run 09, and gave
SIGNOFF PASS with 31 checks passed, record included, and every own check passing. ``signoff run signoff/carillon.toml
--release`` (run 14) on that build passed the same 31 checks with nothing open. Its figures, which the README gave until
release 1.1, are kept in runs/10_release11_baseline.rst (run 17, which rebuilt it on this machine).

The following table lists the hand-off views and the make target that builds each. The LEF, both Liberty models and
the SDC are committed in views/, and the sign-off command's rebuilt check holds them equal to a fresh build. The GDS,
netlist and SPEF are built and handed over but not committed.

=====================  ================================  =========================================
View                   Built by                          Where
=====================  ================================  =========================================
GDS                    ``make views``                    build/carillon/views/carillon.gds
LEF abstract           ``make views``                    views/carillon.lef (committed)
Liberty at SS          ``make views``                    views/carillon_ss.lib (committed)
Liberty at FF          ``make views``                    views/carillon_ff.lib (committed)
Netlist                ``make views``                    build/carillon/views/carillon.v
SPEF                   ``make views``                    build/carillon/views/carillon.spef
SDC (functional)       ``make views``                    views/carillon.sdc (committed)
=====================  ================================  =========================================

``make release-views`` copies the four text views into views/. doc/interface.rst (section 5) gives the integration
notes, and ``make views-check`` reads the views inside a small chip top. Power, IR drop, the SRAM clock-pin insertion
delays and every path through an SRAM are estimates, because the SRAMs have typical-only views and stated power.

2 Release 1.1
=============

Release 1.1 is the block of release 1.0 with less power and area, for the same slot in the chip. Its figures come from
run 22 on the flow of commit fe3216f, and release commit 727cc5d holds the views and records of that run. In a fresh
clone of 727cc5d, ``make signoff`` (run 23) rebuilt the final DEF of run 22 and gave SIGNOFF PASS with 31 checks passed,
record included, and every own check passing, and ``signoff run signoff/carillon.toml --release`` (run 24) on that build
passed the same 31 checks with nothing open (runs/16_release11.rst, section 7); commit be1a16e records those runs.
Release 1.1 stays buildable from 727cc5d (``make start`` of commit 9006ee4 builds it), and the README of that commit gives its full
table of targets and results, which the README gave until release 1.2. The following table lists what changed for the
chip and what did not.

====================  ================================================================================================
Item                  Release 1.1 against release 1.0
====================  ================================================================================================
RTL and bench         unchanged
Outline and pins      unchanged: views/carillon.lef is equal byte for byte, so SIZE and every PIN are the same
SRAM places           unchanged
Clock insertion       ``clk`` 265.4 ps mean at SS (was 217.7), 152.2 ps at FF (was 129.7); ``hclk`` 88.4 ps at SS
                      (was 73.7); the chip's tree must be balanced again (doc/interface.rst, section 5.2)
Scan chains           same ports, counts and lengths; the order follows the clock tree, so patterns must come from
                      the 1.1 netlist (doc/interface.rst, section 5.4)
Liberty models        new clock-tree arcs and port arcs at SS and FF (``rst_n`` hold 234 ps at SS, was 203)
SDC                   same constraints; the port delays name other reference registers
Power                 121.8 mW at the workload (was 126.1), leakage 1.58 mW at TT (was 1.68)
Timing                setup +14.6 ps at SS (was +37.5), hold +8.8 ps at FF (was +4.8)
====================  ================================================================================================

The flow changes are the scan order behind the clock tree (runs/11_scan_order.rst), a clock tree built from the
register groups (runs/12_clock_tree.rst) and a leakage stage on the routed database (runs/13_leakage_eco.rst).

3 Release 1.2
=============

Release 1.2 adds revision 2 of the function, the per-chain clip counters ``PRE_CLIP[c]`` and ``OUT_CLIP[c]`` and
``INFO`` revision 2 (doc/specification.rst, section 4.10; doc/interface.rst, sections 3.4 and 4), as a late change on
the routed database of release 1.1, so that the chip keeps its placement, pins and tree. The release commit is
2f68795; its figures come from run 36, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of it, and run 37, the
release bars on that build (runs/22_release12_equiv.rst). The ECO's trials are in runs/20_release12_eco.rst.

The ECO ran in two make stages of commit 2f68795, which keeps them; the checkout of release 1.3 has no ECO flow.
``make eco-patch`` compares the start's netlist with the netlist that synthesis,
with the release's script and settings, gives for the new RTL, built like release 1.1 from the record of the start's
synthesis (368 of 370 operators follow it): ABC sweeps one AIG of both netlists with SAT, and each register, SRAM input
or output whose function changed is rebuilt from the new netlist back to nets the layout already has. 157 points
change: the 140 new registers, ``rdata_q[15:0]`` and ``error_q``; the patch adds 780 gates and 140 flip-flops, 837 of
its 920 cells in the register block, 67 in the interpolators and 16 in the precoder. ``make eco`` writes the patch into
the start database (flow/eco_function.tcl): it removes the start gates left without a load, hangs each new flip-flop
on an existing clock leaf that the setup and hold of its registers can pay for, places the new cells beside what they
connect to with every start cell locked, stitches them into the chains by quota, routes the changed nets again,
repairs timing on the new logic only (start cells and untouched nets are dont_touch) and restores fill. [frozen] in
signoff/carillon.toml names the start and keeps pins, pin order, outline, placement and the clock tree; its except
list holds the 179 removed gates and the 140 new sinks (``make frozen-except``). doc/eco.png (``make eco-picture``,
layout of run 36) shows the ECO's cells over the start layout: 837 for the counters and read data, 67 and 16 for the
interpolators' and precoder's clip flags, 59 isolation buffers, 50 scan-hop buffers and 988 cells of timing repair.

.. image:: doc/eco.png
   :alt: Cells of the ECO coloured by unit over the release 1.1 layout

The following table gives the ECO's figures against release 1.1 (run 22). Release 1.2's figures are from run 36.

=================================  =====================  =====================================================
Item                               Release 1.1            Release 1.2 (ECO)
=================================  =====================  =====================================================
Setup at SS, func                  +14.6 ps               +10.87 ps (target at least +10)
Hold, worst corner                 +8.8 ps at FF          +8.83 ps at FF
Mean ``clk`` arrival at SS         265.4 ps               268.4 ps
Clock slew, port-register skew     44 ps, 12.3 ps         44.0 ps, 9.9 ps
Cells added, removed, resized,     --                     2,017, 179, 0, 0 (sign-off frozen figures)
moved
Nets routed again                  --                     3,023
Scan chains on ``clk``             917 and 918            926 and 927 (hclk 101)
SLVT share                         3.68%                  4.03%
Power at the workload              121.8 mW               121.6 mW (leakage 1.59 mW at TT)
views/carillon.lef                 --                     equal byte for byte
Time                               257 s for the whole    75 s for the patch and 37 s for the layout step, on
                                   flow of the start      eight threads
=================================  =====================  =====================================================

Run 36 gives for release 1.2 IR drop 1.99%, latency 21, spread 0, interval 4 and hold response 1, all within their
bounds, and 95,880 placed cells. The ECO adds no hold buffer: ``make hold-classes`` counts 2,578 in the start and in
the final layout. Runs 28 and 33 (runs/21_release12.rst, runs/22_release12_equiv.rst), on forms of
the RTL that kept seven nets of the register block through synthesis, failed the equiv check on the precoder's
products that the ECO keeps from release 1.1; the release leaves those nets to synthesis.

4 Release 1.3
=============

Release 1.3 builds revision 2 of the RTL (unchanged from release 1.2) anew by the full flow, on new base layers, in
release 1.2's slot of the chip, and adds a field of spare cells for later changes in metal alone
(doc/specification.rst, section 8.1). Its figures come from run 40, ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of the release commit 9006ee4, and run 41, the release bars on that build (runs/25_release13.rst).

4.1 Slot
--------

The ports take release 1.2's shapes exactly (flow/pin_slot.tcl, which ``make pin-slot`` writes from the abstract of
2f68795), and the macros stand where floorplan.tcl has always put them. views/carillon.lef is equal byte for byte to
release 1.2's, so its SIZE and every PIN are the same, and ``git diff 2f68795 -- views/carillon.lef`` shows nothing.
[frozen] in signoff/carillon.toml of commit 9006ee4 keeps pins, pin order and outline against the final DEF of
release 1.1, which ``make start`` of that commit rebuilds from 727cc5d and whose slot release 1.2 kept, with no except
list.

4.2 What the chip takes anew and keeps
--------------------------------------

The following table lists what the chip takes anew and what it keeps.

====================  ================================================================================================
Item                  Release 1.3 against release 1.2
====================  ================================================================================================
Outline and pins      kept: views/carillon.lef is equal byte for byte
Scan ports            kept: the same 16 chains and ports; the order is new (lengths 926 to 927 on ``clk``, 101 on
                      ``hclk``), so patterns must come from the 1.3 netlist
SRAM places           kept
Netlist, SPEF, GDS    new (base layers and metal)
Liberty models        new at SS and FF
SDC                   same constraints; the port delays name other reference registers
Insertion delay       new: the chip's tree must be balanced to the 1.3 models (doc/interface.rst, section 5.11)
Spare list            new: views/carillon_spares.csv, 3,060 spares in 170 groups
====================  ================================================================================================

4.3 Flow changes
----------------

The flow changes of release 1.3 are the following.

* Ports in the slot's exact shapes, fixed before the pin placement after global placement could move them.
* The spare-cell field after the scan stitch (flow/spares.tcl), left out of repair, the tree and the chains.
* SRAM clock taps chosen with the buffer delay that the search learns (flow/post_cts.tcl).
* Hold repair that leaves ends meeting the margin alone, behind the tree, at global route and in the ECO round.
* Downsizing to the smallest master before detailed routing while setup keeps 20 ps (flow/downsize.tcl).
* Final stage reports, the leakage stage and the ECO round on OpenROAD's extraction, which sign-off uses
  (flow/extract.tcl, runs/23_final_extraction.rst).
* An ECO round on the routed database as a make stage, which repairs the last hold and slew misses on that extraction.

5 Release 1.4
=============

Release 1.4 carries revision 3 of the function, the sticky hold flag ``STATUS.HOLD_SEEN`` and ``INFO`` revision 3
(doc/specification.rst, section 3.4; doc/interface.rst, sections 3.5 and 3.6), as a change in metal alone on the
routed layout of release 1.3. The chip keeps every base-layer mask, the outline, the pins and the scan chains of
release 1.3. Its figures come from run 44, ``make signoff`` in a fresh clone, and run 45, the release bars
(runs/26_release14.rst).

5.1 Change
----------

flow/revision3.change gives revision 3 as nine gates: the ``HOLD_SEEN`` flip-flop with its output inverter and
next-state gates, the decodes of the ``STATUS`` read and the ``INFO`` read, and the read gates of ``STATUS`` bit 5 and
``INFO`` bit 8 (doc/specification.rst, section 8.1.7). scripts/metal_change.py finds each signal that the gates read
among the nets of release 1.3 by its function, and takes the free spares nearest the cut pins and the nearest leaf of
``clk`` that reaches the pin through buffers alone. The router then lays the new wiring on M2 and M3 with every other
wire of the block held. All nine spares belong to control group c069, among the register block's registers. The change
routes 21 nets (9 new, 11 tapped and the group's tie net), moves the D pins of ``u_regs.rdata_q[5]`` and
``u_regs.rdata_q[8]`` to the new read gates and takes out 51 pieces of release 1.3's wiring that served only pins that
left their nets, 39 of them on the group's tie net. doc/change.png (``make change-picture``, layout of ``make metal``)
shows the change.

.. image:: doc/change.png
   :alt: Spare group c069 of release 1.3 with the nine used spares named by gate, the new M2 and M3 wiring and vias,
         and the wiring taken out of the base

5.2 Slot and masks
------------------

[frozen] in signoff/carillon.toml names the final DEF of release 1.3 that ``make start`` rebuilds, keeps
``base_layers``, pins, pin order and outline, and holds the layers V0, V3 to V9, M4 to M9 and Pad as well. Only the
masks of M1, V1, M2, V2 and M3 may therefore differ from release 1.3's. views/carillon.lef is equal byte for byte to
release 1.3's, and ``git diff 9006ee4 -- views/carillon.lef`` shows nothing. Run 44 judged the layout against that
table, and the frozen check passed with 0 cells added, removed, moved or resized and 21 nets rerouted, all of them
nets that the change touches.

5.3 What the chip takes anew and keeps
--------------------------------------

The following table lists what the chip takes anew and what it keeps. doc/interface.rst, section 5.12, gives each
item in full.

====================  ================================================================================================
Item                  Release 1.4 against release 1.3
====================  ================================================================================================
Masks                 M1, V1, M2, V2 and M3 new, every base layer, V3 to V9 and M4 to M9 kept
Outline and pins      kept: views/carillon.lef is equal byte for byte
Placement             kept: no cell added, removed, moved, flipped or resized
Scan chains           kept (ports, order and lengths), with expected responses of patterns from the 1.4 netlist
Netlist, SPEF, GDS    new
Liberty models        new at SS and FF, no table value more than 0.01 ps from release 1.3's (``make lib-compare``)
SDC                   same constraints; the ``clk`` port delays name another reference register
Spare list            new: views/carillon_spares.csv with the nine used spares marked, 3,051 free
Function              revision 3: ``INFO`` reads 3 and ``STATUS`` bit 5 is ``HOLD_SEEN``
====================  ================================================================================================

5.4 Figures
-----------

The following table gives the change's own figures against release 1.3 (run 40). The reach figures come from
``make spare-reach`` and ``make spare-use`` and the view figures from ``make lib-compare``, on the layout and views of
``make metal``, and the slack and the driver delay from doc/specification.rst, section 8.1.7.

=======================================  =====================  ======================================================
Item                                     Release 1.3            Release 1.4
=======================================  =====================  ======================================================
Spares used                              none                   9, all of control group c069
Free spares                              3,060                  3,051, each kind's reach within 0.1 um of release 1.3
Largest reach of a used spare            --                     16.8 um, ``hold_kept`` input A2 to its driver, the
                                                                only one over 15 um (+142.6 ps of setup at SS)
Nets routed again                        --                     21
Clock leaf of ``HOLD_SEEN``              --                     ``clknet_leaf_167_clk``, driver 40.6 ps at SS (was 39.4)
Liberty, largest table change            --                     0.01 ps at SS and at FF
SDC lines changed                        --                     645 of 1,470, the reference register alone
=======================================  =====================  ======================================================

``make spare-use`` fails on that input, the only one over its limit, because the nearest net that carries the write
data bit lies 16.8 um away. Setup and hold at SS and FF, static IR drop, power at the workload and the workload's
latency, spread, interval and hold response are those of run 44, which runs/26_release14.rst records with the
README's table.

5.5 Building
------------

Release 1.4 builds from commit 44dd718: check out the commit into a fresh folder and run ``make`` there
(``git worktree add ../carillon-1.4 44dd718``, then ``make -C ../carillon-1.4``). Its ``make start`` rebuilds release
1.3 from commit 9006ee4 in build/start, on the eight threads at which the router repeats that layout exactly, and fails
unless its final DEF equals the signed-off one; ``make metal`` then puts the change into that layout, and
``make change-picture`` draws doc/change.png. The checkout of release 2.0 has no metal-change stage.

5.6 Flow changes
----------------

The flow changes of release 1.4 are the following.

* ``make start`` rebuilds release 1.3 as the base of the change and checks its final DEF by its hash.
* A metal-only stage (``make metal``): the change as a list of spare gates whose signals are found by function, the
  router on the change's nets alone with every other wire held, and a splice into the base layout.
* The spare list marks used spares with their gate, ``make check-spares`` holds them to the change's plan,
  ``make spare-reach`` counts only the free spares and ``make spare-use`` gives each used spare's distances.
* doc/change.png (``make change-picture``) and a box round the change in the README's layout picture.
* ``make lib-compare``, which compares the Liberty models and the SDC of views/ with release 1.3's.

6 Release 2.0
=============

Release 2.0 is the 1,597.44 MHz grade of revision 3: ``clk`` at 626 ps in place of 678 ps, built anew by the full flow
from revision 3's RTL in the slot of releases 1.1 to 1.4. The function, every register, every latency in cycles and
the ports are revision 3's; no pipeline stage and no multicycle path was added, and the RTL is unchanged. Release 1.4
stays the 1,474.56 MHz grade. runs/27_release20.rst and runs/28_release20_bench.rst record the runs, and the README
gives the verdicts of runs 55 to 57.

6.1 Levers
----------

The specification (section 9.1) gives the plan. The table gives each lever, the stage at which it was judged and its
measured gain (runs/27_release20.rst, section 3).

=====================================  ====================  ================================================
Lever                                  Judged                Gain
=====================================  ====================  ================================================
SLVT clock tree                        behind the tree       WNS -30.2 to -13.3 ps, TNS -9,501 to -732 ps,
                                                             insertion about 40 ps shorter
Scripted SLVT stage, ranked by slack   behind the tree       WNS -40.1 to +10.0 ps with 3,333 swaps, on the
per leakage                                                  layout of the release
Downsizing guard 10 ps, leakage guard  routed, sign-off      the wall from about +16 ps to +5 ps, standard-cell
5 ps                                                         leakage at TT 188.95 to 168.13 uW
Floorplan repair kept to dont_use      floorplan             14,971 barred cells to none
Edge-covering spare field              placement             largest reach 16.3 to 15.3 um
=====================================  ====================  ================================================

Tried and not taken: the tree builder's useful skew (``-useful_skew 20`` with ``-max_skew 60``) left the tree as it was,
WNS -30.2 ps unchanged and TNS 1% less behind the tree. RTL restructuring and macro moves were not needed: the worst
200 paths before and after hold no SRAM, port or reset path, and the physical levers closed the logic-depth paths.

6.2 Path causes
---------------

``make path-causes`` splits the worst 200 setup paths by cause on sign-off's extraction at SS.

==============================  ===========================  ===========================
Figure                          Release 1.4 at 626 ps        Release 2.0
==============================  ===========================  ===========================
Worst setup slack               -36.1 ps                     +5.1 ps
Failing endpoints, TNS          3,455, -62.46 ns             0
Main cause: logic depth         199                          196
Main cause: launch later        1                            4
Launch later as secondary       152                          104
Launch - capture, worst ten     11.2 to 43.9 ps (mean 23.2)  12.1 to 33.8 ps (mean 22.1)
Launch - capture, median of     20.7 ps                      16.0 ps
200
Cell delay of the 200           460 to 560 ps                434 to 518 ps
Endpoints within 5 ps of the    491                          297
worst
==============================  ===========================  ===========================

6.3 What the chip takes anew and keeps
--------------------------------------

====================  ================================================================================================
Item                  Release 2.0 against release 1.4
====================  ================================================================================================
Masks                 all new
Outline and pins      kept: views/carillon.lef is equal byte for byte; [frozen] holds pins, pin order and outline
                      to release 1.3's rebuilt layout, which release 1.4 kept
Netlist, SPEF, GDS    new; the SPEF comes from the extraction on which the final timing and sign-off agree
Liberty models        new at SS and FF, timed at 626 ps
SDC                   ``clk`` at 626 ps, crossing bounds of 626 ps, port budgets unchanged in ps
Scan                  same ports, 16 chains (15 of 927 flip-flops on ``clk``, ``HOLD_SEEN`` among them, one of 101
                      on ``hclk``); new order, so new patterns
Spare list            new: 3,078 spares in 171 groups, none used
Clock plan            ``clk`` at 1,597.44 MHz (626 ps); at 1,474.56 MHz release 1.4 is the grade to take
Function              revision 3, unchanged
====================  ================================================================================================

6.4 Building
------------

``make`` builds release 2.0 from its RTL to the ECO round's GDS in build/carillon, and ``make views`` writes the
hand-off views. ``make start`` rebuilds release 1.3 from 9006ee4 for the [frozen] check. Release 1.4 builds from
44dd718, 1.3 from 9006ee4, 1.2 from 2f68795 and 1.1 from 727cc5d, each by ``make`` in a fresh checkout of its commit.

6.5 Flow changes
----------------

* Constraints at 626 ps, and the crossing bounds at one compute period of 626 ps.
* An SLVT clock tree, and the scripted SLVT stage behind the tree, at global route and in the ECO round.
* Guards of 10 ps for the downsizing and 5 ps for the leakage stage, which keeps the tree's Vt.
* The floorplan's repair keeps to the dont_use list.
* The spare field covers the core's edge rows and columns, and ``make check-spares`` fails a reach over 15.5 um.
* The hand-off SPEF and the Liberty models read the final extraction.
* ``make -f tools/checks.mk bench-periods`` runs the bench at 0.678 and 0.626 ns and ``clip_edges`` at every 2 ps
  from 0.600 to 0.700 ns, and ``make path-causes`` splits the worst paths by cause.
* The metal-change stage of release 1.4 is gone; 44dd718 keeps it.

6.6 Sign-off
------------

The first sign-off of the layout (commit 1c2aae2, runs 48 and 49) left bench, gate simulation, coverage and mutants
open, because the bench's ``clip_edges`` run missed a count of its own held cases at 0.626 ns. Its holds landed on
frames that the ratio of ``hclk`` to ``clk`` chose, and the stream saturates each chain at some frames of its 28-frame
period only. Commit 0f354fe places the run's holds by frame number over that period and chooses its ``HOLD_SEEN``
leads from the address phases' offsets, and the run then passed at every 2 ps from 0.600 to 0.700 ns (doc/verification.rst,
section 9.1). The release commit dc121d7 adds the sweep to the bench-period check and empties the pending list of the
bench's rows. The layout is unchanged. The following table gives the verdicts.

======  ========================================================  ===============================================
Run     Command                                                   Verdict
======  ========================================================  ===============================================
55      ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed, the floorplan check with one listed item
56      ``signoff run signoff/carillon.toml --release``           SIGNOFF PASS, 32 checks passed
57      ``.ci/run`` in a fresh clone of 456d4a7                   21 of 21 steps passed
54      release 1.4 (44dd718) with the revised bench, bench and   16 and 24 items passed at 0.678 ns
        gate simulation only
======  ========================================================  ===============================================

7 Release 3.0
=============

Release 3.0 is revision 3 at 1,474.56 MHz (``clk`` at 678 ps), release 1.4's grade, built anew by the full flow from
revision 3's RTL in the smallest 3:2 outline that closed: a die of 188.73 x 125.82 um, 23,746 um2 against the
31,651 um2 of releases 1.x and 2.0. The RTL, the bench and the vectors are those of release 2.0 (``git diff dc121d7 --
rtl/ tb/ tests/cases/`` is empty). runs/29_release30.rst records the runs.

7.1 Trials
----------

Each trial (``make trials``) takes the 678 ps scan netlist from a 3:2 outline at its starting utilization through
placement with the spare field and scan, the clock tree, hold repair and global routing (specification, section 8.2).
The table gives run 59 on the released flow; setup is at SS, hold at FF, density the standard-cell share of the core
outside the macros at the floorplan and after global routing, and overflow the router's first pass, what its last
incremental session left and what stayed after rerouting. The second table gives the first pass's congestion report
by layer, as the share of each layer's capacity in use and its overflow.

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

The busiest layer is M4, whose use grows from 28.9% at 70% to 38.8% at 88%, and every other layer stays under 34%. In
run 59 the 73% trial placed at -39.9 ps, beyond the 5% of the period, and kept one gcell edge over capacity after
rerouting (its first pass had one on M4); every other trial met the rule. Placed setup does not worsen with density,
since the denser trials have shorter wires.

7.2 Outline
-----------

The rule of the specification takes the smallest trial that global-routes with no overflow and places within 5% of the
period: 88%, k = 231, with a die of 188.73 x 125.82 um and a core of 187.11 x 124.74 um. The trials stop at 88%
because the macro arrangement along the data flow needs 185.6 um of core width, which the next three-point step, 91%
(183.87 um), no longer gives. The outline is 25.0% (7,905 um2) under the old slot and 16.6% under the bar of
28,486 um2. One step between was not tried: 89% (k = 230) leaves a core of 186.30 um, 0.7 um over the arrangement's
width, and would save another 204 um2 (0.9%).

7.3 Floorplan and power-grid decisions
--------------------------------------

===================================  ==========================================================================
Decision                             Figure that decided it
===================================  ==========================================================================
Macros keep their arrangement,       every trial from 70% to 88% fits it; M4 at 38.8% at 88% is the busiest
anchored at the core's edges         layer, so no channel needed widening
Placement density ten and a half     the 66% outline's rule; trials at 0.71 to 0.94 placed at -39.9 to +31.5 ps
points over the cell density         and left no overflow but one gcell edge at 73%
Ports mapped piecewise from          ``make check-pin-order`` passes; ports move -0.01 to +17.87 um against
release 2.0's abstract               their scaled places, and the AHB pins over the precoder and the loopback
                                     pins above the capture memory stay beside their logic
``tx_hold`` at a third of the        run 60c left it at 0.38 of the edge and failed ``make check-floorplan``;
north edge, as an anchor             the anchor puts it at 62.844 um of 188.73
M6 and M7 strap patterns centred     M7 pairs 1.749 um from the die edge on both sides, 18 a rail; static drop
in the core                          2.12% by sign-off's ir check, under the 3% limit (release 2.0: 2.11%)
M5 pattern clear of the SRAM sides   centred, one VDD strap straddled the calibration table's east side and the
                                     SRAM grid left out 55 vias (PDN-0110, run 60d); stepped 38 tracks, none
M6 routing reserve 5% (10% before)   run 60e left one gcell edge over the matrix table's north-east corner a track
                                     over the 10% reserve, with free tracks under it; at 5%, none (run 60)
Spares fixed after placement, gap    run 60c: aoi21 and oai21 reached 16.0 and 16.1 um; run 60: 13.4 to
groups at 12.5 um                    14.8 um, 2,592 spares in 144 groups
===================================  ==========================================================================

7.4 Tried and not taken
-----------------------

=======================================  ====================================================================
Attempt                                  Figure
=======================================  ====================================================================
85% (k = 235), whole flow (run 60a)      setup +5.0 ps at SS, hold +8.3 ps at FF, router DRC 0: it closes,
                                         but 88% closed as well in 3.4% less area
Spares free to move after placement      reach 16.0 and 16.1 um after the later legalizations (run 60c)
Gap groups at 13.5 um, as in releases    the west edge's input buffers 15.1 um from an aoi21 at placement
1.3 to 2.0 (run 60c)
Trials above 88%                         not run: at 91% the core (183.87 um) is narrower than the macro
                                         arrangement's 185.6 um
=======================================  ====================================================================

7.5 What the chip takes anew and keeps
--------------------------------------

====================  ================================================================================================
Item                  Release 3.0 against releases 1.4 and 2.0
====================  ================================================================================================
Masks                 all new
Outline and LEF       new: 188.73 x 125.82 um; views/carillon.lef
Pin positions         new along each edge; pin names, edges and order kept ([frozen] pin_order and
                      ``make check-pin-order``)
Feed points           new: 18 M7 straps a rail and 108 crossings with the chip's M8 (interface description, 5.14)
Netlist, SPEF, GDS    new; the SPEF comes from the extraction on which the final timing and sign-off agree
Liberty models        new at SS and FF, timed at 678 ps
SDC                   ``clk`` at 678 ps and crossing bounds of 678 ps, as release 1.4's; new reference registers
Scan                  same ports, 16 chains (15 of 927 flip-flops on ``clk``, ``HOLD_SEEN`` among them, one of 101
                      on ``hclk``); new order, so new patterns
Spare list            new: 2,592 spares in 144 groups, none used
Clock plan            kept: the 1,474.56 MHz grade of release 1.4
Function, registers   revision 3, unchanged; firmware unchanged
====================  ================================================================================================

7.6 Building
------------

``make`` builds release 3.0 from its RTL to the ECO round's GDS in build/carillon, ``make views`` writes the hand-off
views and ``make trials`` the trial table. ``make start`` rebuilds release 1.3 from 9006ee4 for the [frozen] check of
the pin order. Release 2.0 builds from dc121d7, 1.4 from 44dd718, 1.3 from 9006ee4, 1.2 from 2f68795 and 1.1 from
727cc5d, each by ``make`` in a fresh checkout of its commit.

7.7 Sign-off
------------

The release commit f728933 holds the flow of bd51230 and the views of its build. The following table gives the
verdicts (runs/29_release30.rst).

======  ========================================================  ===============================================
Run     Command                                                   Verdict
======  ========================================================  ===============================================
63      ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed; final DEF equal to run 60's
64      ``signoff run signoff/carillon.toml --release``           SIGNOFF PASS, 32 checks passed, record included
65      ``.ci/run`` in a fresh clone of 8938cc6                   23 of 23 steps passed, 858 s of steps
======  ========================================================  ===============================================


8 Release 3.1
=============

Release 3.1 is release 3.0 with each SRAM's clock behind a clock gate that opens only in the cycles in which the macro
is accessed, rebuilt by the full flow in release 3.0's outline (188.73 x 125.82 um) with its pins. Function revision 3
and ``INFO`` are unchanged. The bench and the vectors are those of release 2.0 (``git diff dc121d7 -- tb/
tests/cases/`` is empty). runs/30_release31.rst records the runs.

8.1 Access rates and saving
---------------------------

Sign-off's power check of release 3.0 gave each SRAM 4.10 to 4.16 mW of its own Liberty power, of which 3.968 mW is
its clock pin, charged 1.345 pJ on each edge whether the macro is enabled or not. The gating check counted each macro's
enabled cycles at the workload. The following table gives the access rates, the estimated saving (the clock pin's
power times the share of idle cycles) and the saving that sign-off then measured.

=====================  ===============  ==============  ==============
Instance               Access rate (%)  Estimate (mW)   Measured (mW)
=====================  ===============  ==============  ==============
``u_layer_buf`` x4     23.08            3.052 each      3.057 to 3.062
``u_matrix``           0.03             3.966           3.967
``u_delay`` x4         46.88            2.108 each      2.108 to 2.124
``u_cal``              0.03             3.966           3.967
``u_capture``          4.28             3.798           3.805
Total                                   32.37           32.44
=====================  ===============  ==============  ==============

The saving rests on the Liberty view, whose clock-pin energy is the same enabled or not. A real macro's idle clock
energy is usually lower, so the saving in silicon would be smaller.

8.2 Decisions
-------------

===================================  ==========================================================================
Decision                             Figure that decided it
===================================  ==========================================================================
Gate enable is ce_in itself          the gating check finds one edge in each enabled cycle and none in another,
                                     on the RTL and the final netlist; latency 21, interval 4, hold response 1
Gate beside the macro, ICGx4, fed    worst macro input hold 8.8 ps at FF and 65.3 ps at SS with no delay cell;
through the SRAM clock buffer        worst enable setup 65.9 ps at SS
No request registered a cycle        enable setup at SS 136 ps or more on every gate behind the tree (placement
earlier                              estimate) and 65.9 ps or more after routing
SRAM clock buffer at the tree's Vt   with an LVT buffer the pins reached 8 to 17 ps behind their aim (run 66)
SLVT tree kept                       SL +7.0 ps at global route and 1,066 hold buffers against L -0.5 ps and
                                     1,217; L would save 0.61 mW with over 14 mW to spare on power
Macros where release 3.0 put them    no run showed a reason to move them
===================================  ==========================================================================

8.3 Tried and not taken
-----------------------

=======================================  ====================================================================
Attempt                                  Figure
=======================================  ====================================================================
LVT tree and SRAM clock buffers          -0.5 ps at global route, 151 more hold buffers, 0.61 mW less clock
(run 67b)                                power
LVT SRAM clock buffer behind the gate    pins 8 to 17 ps behind their aim (run 66)
(run 66)
=======================================  ====================================================================

8.4 What the chip takes anew and keeps
--------------------------------------

====================  ================================================================================================
Item                  Release 3.1 against release 3.0
====================  ================================================================================================
Masks                 all new: the layout is built anew by the full flow
Liberty models        new at SS and FF, timed at 678 ps
Power                 new: 87.33 mW at the workload (release 3.0: 121.86 mW), for the chip's budget
Scan patterns         new: same ports and 16 chains, new order along the new tree; SRAM content does not survive
                      a scan test
Spare list            new: views/carillon_spares.csv, 2,520 spares in 140 groups, none used
Netlist, SPEF, GDS    new; the SPEF comes from the extraction on which the final timing and sign-off agree
Outline and pins      kept: views/carillon.lef has release 3.0's SIZE and every pin (``make check-lef-pins``)
Feed points           kept: 18 M7 straps a rail and 108 crossings (``make check-power-sources``)
Registers, firmware   kept: revision 3
Clock plan            kept: ``clk`` at 678 ps, ``hclk`` 2.5 ns, shift 10 ns
====================  ================================================================================================

8.5 Building
------------

Release 3.1 builds from its release commit 2035477 by ``make`` in a fresh checkout, and ``make views`` there writes
its hand-off views. Section 9.2 gives the other releases.

8.6 Against release 3.0
-----------------------

Figures come from sign-off runs 63 and 70 and the own checks on their builds.

================================  ===============  ===============
Figure                            Release 3.0      Release 3.1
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
Hold buffers                      1,530            1,073
Wire length (um)                  423,597          405,823
================================  ===============  ===============

8.7 Sign-off
------------

The release commit 2035477 holds the flow and the views of run 68's build. The following table gives the verdicts
(runs/30_release31.rst).

======  ========================================================  ===============================================
Run     Command                                                   Verdict
======  ========================================================  ===============================================
71      ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed; final DEF equal to the main build's
72      ``signoff run signoff/carillon.toml --release``           SIGNOFF PASS, 32 checks passed, record included
73      ``.ci/run`` in a fresh clone of 4194fd3                   31 of 31 steps passed, 1,638 s of steps
======  ========================================================  ===============================================

9 Release 3.2
=============

Release 3.2 is release 3.1 with three faults mended, laid out again by the full flow in release 3.1's outline with its
pins. A compute reset reaches the fabric domain as a report held until the fabric domain acknowledges it, so a reset
shorter than an ``hclk`` period still ends a waiting access with ERROR (specification, section 2.2). Every accumulator
keeps its own captured high part (interface, section 3.2). Shift-mode timing checks ``scan_en`` against its 3.0 ns
budget, and its tree starts behind a chain of delay buffers (interface, section 5.4). Function revision 3 and ``INFO``
are unchanged. runs/31_release32.rst records the runs.

9.1 What the chip takes anew and keeps
--------------------------------------

The following table gives what changes for the chip.

====================  ================================================================================================
Item                  Release 3.2 against release 3.1
====================  ================================================================================================
Masks                 all new: the layout is built anew by the full flow
Liberty models        new at SS and FF, timed at 678 ps
SDC view              new: shift mode times ``scan_en``, with no case value on it
Power                 new: 88.40 mW at the workload (release 3.1: 87.33 mW)
Scan patterns         new: same ports and 16 chains, 15 of 950 or 951 flip-flops on ``clk`` and one of 101 on ``hclk``
Spare list            new: views/carillon_spares.csv, 2,556 spares in 142 groups, none used
Netlist, SPEF, GDS    new
Outline and pins      kept: views/carillon.lef is unchanged
Feed points           kept (``make check-power-sources``)
Registers, firmware   kept: revision 3; an accumulator's high-word read keeps its own capture, and an access cut by a
                      short compute reset ends with ERROR instead of stalling the bus
Clock plan            kept: ``clk`` at 678 ps, ``hclk`` 2.5 ns, shift 10 ns
====================  ================================================================================================

9.2 Building
------------

Release 3.2 builds from e94695b by ``make`` in a fresh checkout of that commit. Section 10.2 gives the other releases.

9.3 Sign-off
------------

The release commit e94695b holds the flow and the views of run 74's build, which run 76 rebuilt in a fresh clone to the
same final DEF. The following table gives the verdicts (runs/31_release32.rst).

======  ========================================================  ===============================================
Run     Command                                                   Verdict
======  ========================================================  ===============================================
76      ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed; final DEF equal to the main build's
77      ``signoff run signoff/carillon.toml --release``           SIGNOFF PASS, 32 checks passed, record included
78      ``.ci/run`` in a fresh clone of e94695b                   31 of 31 steps passed, 2,083 s of steps
======  ========================================================  ===============================================

10 Release 3.3
==============

Release 3.3 is release 3.2 with one fault of the register block mended, laid out again by the full flow in release
3.2's outline with its pins. A capture or a pass now counts as running from the ``clk`` edge that accepts its start, so
an accumulator low-word write or a capture memory access taken at that edge is answered with ERROR (interface, section
2). Function revision 3 and ``INFO`` are unchanged.
runs/32_release33.rst records the runs.

10.1 What the chip takes anew and keeps
---------------------------------------

The following table gives what changes for the chip.

====================  ================================================================================================
Item                  Release 3.3 against release 3.2
====================  ================================================================================================
Masks                 all new: the layout is built anew by the full flow
Liberty models        new at SS and FF, timed at 678 ps
SDC view              new, with the same constraints
Power                 new: 88.54 mW at the workload (release 3.2: 88.40 mW)
Scan patterns         new: same ports and 16 chains, 15 of 950 or 951 flip-flops on ``clk`` and one of 101 on ``hclk``
Spare list            new: views/carillon_spares.csv, 2,502 spares in 139 groups, none used
Netlist, SPEF, GDS    new
Outline and pins      kept: views/carillon.lef is unchanged
Feed points           kept (``make check-power-sources``)
Registers, firmware   kept: revision 3; an access taken at the edge that accepts a pass or capture start is answered
                      as one during the pass or capture
Clock plan            kept: ``clk`` at 678 ps, ``hclk`` 2.5 ns, shift 10 ns
====================  ================================================================================================

10.2 Building
-------------

``make`` builds release 3.3 from its RTL to the ECO round's GDS in build/carillon. Release 3.2 builds from e94695b, 3.1
from 2035477, 3.0 from f728933, 2.0 from dc121d7, 1.4 from 44dd718, 1.3 from 9006ee4, 1.2 from 2f68795 and 1.1 from
727cc5d, each by ``make`` in a fresh checkout of its commit. The scripts of release 1.2's functional ECO and release
1.4's metal change stand in eco/, outside the build and CI, and run at 2f68795 and 44dd718 (eco/README.rst).

10.3 Sign-off
-------------

The release commit 01058bc holds the flow and the views of run 80's build, which run 81 rebuilt in a fresh clone. The
following table gives the verdicts (runs/32_release33.rst).

======  ========================================================  ===============================================
Run     Command                                                   Verdict
======  ========================================================  ===============================================
81      ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF PASS, 31 checks passed; every own check
                                                                  passed; final DEF equal to the main build's
82      ``signoff run signoff/carillon.toml --release``           SIGNOFF PASS, 32 checks passed, record included
83      ``.ci/run`` in a fresh clone of 01058bc                   31 of 31 steps passed, 1,959 s of steps
======  ========================================================  ===============================================
