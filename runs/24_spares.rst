..
   ==========================================================================
   24_spares.rst                    Spare-cell field of release 1.3
   ==========================================================================

#######################################
Run 39: Spare-Cell Field of Release 1.3
#######################################

1 Runs
======

Release 1.3 builds revision 2 of the RTL by the full flow, synthesized afresh (``make leakage SYNTH_LIKE=
NUM_CORES=4``), and adds the spare-cell field of specification section 8.1. Run 39a is that flow without the field and
run 39b the same flow with it, on the same synthesized netlist and on four threads. Both reached the leakage stage.
Their figures come from the flow's own reports (5_2_route.log, final_timing.rpt of the routed database,
leakage_timing.rpt and the leakage stage's log). The sign-off command judged the slack of run 39b alone (section 2).

The table below gives both runs.

====================================  ============  ============
Figure                                Run 39a       Run 39b
====================================  ============  ============
Spare cells                           0             3,078
Router violations                     0             0
Setup WNS at SS, routed               +27.7 ps      +19.2 ps
Hold WNS at FF, routed                +6.5 ps       +9.2 ps
Setup WNS at SS, after leakage        +12.0 ps      +12.0 ps
Hold WNS at FF, after leakage         +8.0 ps       +9.2 ps
Standard cells (leakage stage count)  92,953        95,427
Standard-cell area                    13,983.5 um2  14,298.9 um2
Hold buffers                          2,943         2,534
SLVT share                            4.35%         4.77%
Standard-cell leakage at TT           140.9 uW      147.8 uW
====================================  ============  ============

The leakage stage spends setup slack down to its guard of 12 ps in both runs, so the routed slack tells more of the
field's cost. The 8.5 ps less setup at routing and the 409 fewer hold buffers come from a placement that the field
perturbs, not from a path through a spare, because no spare is on a timed path.

2 Field
=======

flow/spares.tcl reported the field as follows in the placement log.

.. code-block:: text

   [INFO FLW-0973] Spare groups: 134 datapath (38 of them in gaps), 37 control, 3078 cells, 245 flip-flops, 380.4 um2

``make check-spares`` on the final DEF of run 39b passed against the list that ``make spare-list`` wrote from it, and
showed that nothing after placement removed, resized or re-tied a spare.

.. code-block:: text

   since placement: 918 of 3078 spares moved, at most 3.24 um
   SPARE CHECK PASS: 3078 spares in the layout, 3078 in views/carillon_spares.csv, 0 problems

The moves are the legalization behind the tree's hold buffers (post_cts.tcl), which treats the spares as any other
cell. The reach of each kind is 13.0 to 15.0 um, and the field is 2.66% of the standard-cell area (section 8.1.5 of the
specification). doc/spare_table.rst gives the field by master and unit region.

The floorplan check (scripts/check_floorplan.py on this build's floorplan, placed, tree and final DEFs) passed with
the 16 chains at 926 to 927 and 101 flip-flops, and the scan shift simulation of the final netlist (``make -f
tools/checks.mk check-scan``) passed all 16 chains. Before the spare flip-flops were left out by name, the floorplan
check failed with "215 scan flip-flops on no chain" on an earlier field.

The sign-off command's slack check (``signoff run signoff/carillon.toml --only slack``) on the final layout of run
39b passed, with the paths through the SRAMs marked as estimates.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 176 s
   figures: period_ns=0.678 setup_slack_ns=0.014891 hold_slack_ns=0.009079

The equivalence prover's job of tools/equiv.mk, given the final netlist of run 39b in place of the synthesized one,
proved it equal to the RTL in about a minute (``Verdict: EQUIVALENT (exit 0)``, mode replace with free registers and
``scan_en`` at 0). The spares need no entry there, since their open outputs leave them outside every compare point.

3 Trials and faults
===================

A first field with a gap bound of 15 um (147 groups, 2.27% of the area) reached 15.0 to 16.4 um, which puts the worst
mux change just over a tenth of the period, so the bound became 13.5 um (171 groups). That trial was measured on a
layout of the netlist synthesized like release 1.1: the spare targets then depended on the leakage stage, and a make
without ``SYNTH_LIKE=`` rebuilt the start of the functional ECO (at its own eight threads) and the whole flow on that
netlist. The targets now read the layout as it stands and build nothing.

The following were not run: the rest of the sign-off command, ``make equiv-final`` (which pairs registers by name and would miss
the spare flip-flops in a synthesized netlist), and any metal-only change through a spare.
