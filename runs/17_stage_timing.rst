..
   ==========================================================================
   17_stage_timing.rst              Stage timing reports against sign-off
   ==========================================================================

#######################################
Stage Timing Reports Against Sign-off
#######################################

1 Cause
=======

The port budgets count from the mean clock arrival at the registers. Behind the tree the constraints name the
register nearest that mean as each port's ``-reference_pin``, and they choose it from the clock arrivals that stand
when they are read. ``flow/stage_timing.tcl`` read the constraints right after the database, before any parasitics, so
the reference came from a tree without wires and every port path was timed from a register that sits off the mean
once the wires are in. The hand-off views (``flow/views.tcl``), the ECO round (``flow/eco.tcl``) and the hold-margin
counts (``scripts/hold_margin_counts.tcl``) had the same order.

A second difference came from the router's timer. It takes the inputs of a gate that carry one signal as switching
together, and sign-off does not. On AO, OA and full-adder cells this moves arcs by several picoseconds, and some to
negative delays. On the full-adder path of section 3, an FAx1 arc from A to SN reads -9.9 ps in the stage report and
+9.9 ps at sign-off, so the hold slack of that register was 20 ps short. Of the 80 endpoints whose hold at FF moved
most, the largest change on the path was at an AO or OA cell (AO32, AO33, AO332, OA332 and others) for 55 and at a
full adder for 4, and 21 took another path. Of the 80 whose setup at SS moved most, 45 changed most at an AO or OA
cell, 25 at a full adder, 2 at a majority gate, and 8 took another path.

2 Fix
=====

Every script that times a database behind the tree now reads the parasitics first and the constraints after them
(commit b0571ac). The stage report also lists the reference register of each clock below its summary. The placed and
stage reports time the inputs of a gate one at a time, as sign-off does (commit f1dbfc7, in tools/flow.mk). The flow's
own repairs are unchanged.

3 Port Path
===========

All readings below are of the final database of release 1.1, rebuilt from commit 727cc5d with ``make leakage`` (its
final DEF equals that of runs 22 and 23, SHA-256 bc0a0b3ca863), with the flow's SPEF, in one session for SS and FF as
the stage report runs. The path is the worst scan input hop at FF in the sign-off of run 24, which read +14.56 ps on
its own extraction.

Before the fix (``flow/stage_timing.tcl`` of commit fcbeca1), the input launched from a register whose early clock
arrival at FF is 137.80 ps.

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_correlator.g_lag[6].u_lag.partial_im_q[24]$_DFF_P_
     137.80  137.80   clock network delay (propagated)
       0.00  137.80 v input external delay
       3.60  141.40 v scan_in[3] (in)
      15.77  157.17 v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_L)
      13.52  170.69 v hold8773/Y (BUFx4_ASAP7_75t_L)
      13.87  184.56 v hold8774/Y (BUFx4_ASAP7_75t_L)
       0.04  184.60 v u_correlator.g_lag[6].u_lag.partial_im_q[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
             172.47   data required time
              12.13   slack (MET)

After the fix, the reference register is ``u_capture.write_data_q[31]``, whose early arrival is 138.84 ps.

.. code-block:: text

     138.84  138.84   clock network delay (propagated)
       0.00  138.84 v input external delay
       3.60  142.44 v scan_in[3] (in)
      15.77  158.21 v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_L)
      13.52  171.73 v hold8773/Y (BUFx4_ASAP7_75t_L)
      13.87  185.60 v hold8774/Y (BUFx4_ASAP7_75t_L)
       0.04  185.64 v u_correlator.g_lag[6].u_lag.partial_im_q[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
             172.47   data required time
              13.17   slack (MET)

The full-adder path of section 1, into ``u_correlator.g_lag[19].u_lag.partial_im_q[25]``, reads as follows in the
same sessions.

.. code-block:: text

   before   -9.86  165.97 ^ _157155_/SN (FAx1_ASAP7_75t_SL)     17.05   slack (MET)
   after     9.86  185.69 ^ _157155_/SN (FAx1_ASAP7_75t_SL)     37.26   slack (MET)

4 Agreement With Sign-off
=========================

To separate the reading from the extraction, the report was run on sign-off's own SPEF of run 24 for each corner,
and each endpoint's worst slack was compared with the one that sign-off recorded for it (28,680 endpoints of
``func``, setup and hold). The table gives the largest difference in ps. Port paths are those that start at an input
port.

=============================  ===========  ===========  ===========  ===========  ===========  ===========
Reading                        SS hold,     SS hold,     SS setup,    FF hold,     FF hold,     FF setup,
                               ports        registers    all          ports        registers    all
=============================  ===========  ===========  ===========  ===========  ===========  ===========
Before (commit fcbeca1)        2.07         36.56        21.54        0.63         20.20        11.67
Parasitics first               0.49         36.56        21.54        0.21         20.20        11.67
Both fixes                     0.49         0.56         0.40         0.21         1.04         0.37
=============================  ===========  ===========  ===========  ===========  ===========  ===========

Before the fix, 3,059 hold endpoints at SS and 3,103 at FF read more than 0.5 ps below sign-off, all of them on the
pessimistic side, and so did 205 of the 224 hold endpoints behind input ports at FF. After both fixes two endpoints at
SS and one at FF stay above 0.5 ps. Loading one corner per session, as sign-off does, changed the port paths by less
than 0.05 ps, so the report keeps both corners in one session.

5 Stage Reports
===============

The following table gives the summaries of the stage reports of the same rebuild before and after both fixes, in ps.
Sign-off (run 24) read setup +14.6 at SS, hold +25.6 at SS and +8.8 at FF, on its own extraction.

=============================  ===============  ===============  ===============  ===============
Report                         SS setup WNS     SS hold WNS      FF setup WNS     FF hold WNS
=============================  ===============  ===============  ===============  ===============
cts_timing.rpt                 +18.0 / +25.8    +23.2 / +22.7    +179.8 / +176.5  +8.4 / +10.0
grt_timing.rpt                 +24.7 / +25.2    +24.5 / +24.5    +177.0 / +182.3  +9.3 / +10.0
final_timing.rpt               +29.0 / +31.7    +24.7 / +24.7    +193.9 / +193.1  +8.6 / +8.9
leakage_timing.rpt             +12.0 / +12.1    +25.7 / +25.7    +189.2 / +188.8  +9.0 / +9.0
=============================  ===============  ===============  ===============  ===============

After the fix the clock-tree and global-route reports show the 10 ps hold margin that repair worked to at FF. The
worst setup path of the clock-tree report (``u_correlator.sum_q[0]``) gains 7.8 ps, 6.8 ps of it at one AO32x1.
The placed report, which times ideal clocks and therefore has no reference register, reads +28.4 ps in place of
+23.8 ps, from the timing of joint inputs alone.

6 Other Scripts
===============

The following table lists every script that times a database, what it read before and what it gives now on release
1.1.

===================================  ===============================================  ===============================================
Script                               Order before                                     Result now
===================================  ===============================================  ===============================================
``flow/stage_timing.tcl``            constraints, then parasitics                     sections 3 to 5
``flow/report_timing.tcl``           constraints, then estimates                      placement has ideal clocks, so the order moved
                                                                                      nothing: the same report
``flow/views.tcl``                   constraints, then SPEF                           the SDC names other registers (below)
``flow/eco.tcl``                     constraints, then SPEF                           the same worst slacks (+12.03 and +8.97 ps)
``scripts/hold_margin_counts.tcl``   constraints, then estimates                      on cts database: FF endpoints below 10 ps in
                                                                                      func went from 1 SI and 27 others to none
``scripts/clock_report.tcl``         constraints, then SPEF or estimates              the same report (no port delay is read)
``flow/leakage_eco.tcl``             constraints, parasitics, constraints again       unchanged, already right
``flow/post_cts.tcl``                estimates, then the constraints for repair       unchanged, already right
``scripts/path_record.tcl``,         SPEF, then constraints                           unchanged, already right
``scripts/scan_hold_report.tcl``
===================================  ===============================================  ===============================================

``make views`` on release 1.1 with the fix gives the same LEF and netlist, and an SDC whose port delays name
``u_precoder.g_weights[2].g_half[0].active_part_q[35]`` for ``clk`` and ``u_ahb_slave.addr_q[7]`` for ``hclk`` in place
of ``u_correlator.g_lag[13].u_lag.product_ii_q[0]`` and ``u_ahb_slave.addr_q[12]``. At sign-off's clock arrivals the
new ``clk`` reference stands 0.55 ps before the mean at SS and 2.7 ps before it at FF, against 2.7 ps and 3.8 ps after
it for the old one. The committed views/carillon.sdc therefore no longer equals a fresh ``make views`` of release 1.1,
and the next release must commit its views again (``make release-views``).

7 Not Done or Not Checked
=========================

The macros of tools/flow.mk were run from a small makefile that includes it, on the rebuild's databases, and not
through a whole ``make``. ``flow/report_timing.tcl`` is among the placement stage's inputs, so the next ``make`` will
place again, with the same result. The ECO round was run only as far as its first timing report, and ``make views``
was run only for views.tcl, so the Liberty models were not written with the fix. The flow's repairs, the leakage
stage and the ECO round still time inputs that carry one signal as switching together, so they see hold and setup
through AO, OA and full-adder cells as the old report did (see runs/18_hold_buffers.rst for what that costs). A reading of the
constraints a second time after the SPEF, which sign-off makes, changed no endpoint in these sessions and was left
out of the stage report.
