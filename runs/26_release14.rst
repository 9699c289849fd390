..
   ==========================================================================
   26_release14.rst                 Release 1.4: revision 3 in metal alone
   ==========================================================================

##########################################
Runs 43 to 46: Revision 3 in Metal Alone
##########################################

1 Runs
======

Release 1.4 puts revision 3 into release 1.3's routed layout in spare cells and new wiring (specification 8.1.7).
``make start`` rebuilds release 1.3 from 9006ee4 and checks its final DEF (sha256 ceb50a7e...) before ``make metal``
runs. Every run used eight threads. The following table lists the runs.

======  ========  ===============================================================================================
Run     Commit    Purpose and result
======  ========  ===============================================================================================
43      58a9f6b   whole sign-off on the main build: FAIL on parasitics (one new load of ``_041647_`` apart from
                  its net in the extraction), routing (8 repeated V1 cuts, 4 M2 and 1 M3 pieces under the minimum
                  area) and gatesim (``clip_edges`` on the final netlist); frozen, slack, DRC, LVS and the rest
                  passed
43b     7f76ba8   ``--only routing,parasitics,gatesim,frozen,equiv``: routing and parasitics pass, gatesim fails
                  as before
43c     13cd08f   the same after the resolver proves each tapped net: gatesim 24 of 24, routing, parasitics,
                  frozen and rebuilt pass
44a     bae65ef   ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build folder: SIGNOFF
                  FAIL on equiv alone, 86 precoder product registers undecided against the fresh synthesis of
                  revision 3; every own check passed but ``make equiv``, inconclusive with release 1.3's hints
46a     b75d0f3   ``.ci/run`` in a fresh clone, empty HOME and build folder: 18 of 18 steps passed, ``make equiv``
                  proved the final netlist in 133 s
44      44dd718   ``make signoff SIGNOFF_ARGS=--record`` in the clone of run 44a, brought to 44dd718, whose
                  files.synth is release 1.3's synthesis with the change's gates
45      44dd718   ``signoff run signoff/carillon.toml --release`` on the build of run 44
46      44dd718   ``.ci/run`` in a fresh clone, empty HOME and build folder
======  ========  ===============================================================================================

2 What the runs found
=====================

Run 43's extraction left the new load of ``_041647_`` on a node of its own. Its branch started on the base wiring's
own via at the anchor pin, so the splice repeated that via and an M2 piece, and the extractor took the repeat as a
second path. The splice now drops repeated pieces and splits a segment wherever a branch ends on it. The same repeats
were the eight V1 cut shorts of the routing check, each inside one net. The five pieces under the minimum area were
bare via enclosures that the pruning had left where a freed pin's wiring went, and a via now goes when either of its
metals meets neither wiring nor a pin.

The gate simulation of ``clip_edges`` read ``HOLD_SEEN`` as 0 where the bench's held-edge model expected 1. A probe
of the final netlist showed the flag cleared at edges with no hold and no clear, each time the write data changed:

.. code-block:: text

   DBG 3911 tx 0 held 0 qn 0 ws 0 w5 1 rst 1
   DBG 3912 tx 0 held 0 qn 1 ws 0 w5 1 rst 0

The net taken for the inverse of the compute reset, ``net3099``, had matched ``~rst`` on all 8,192 patterns but also
falls at some writes to a clip counter, a case that the biased patterns hit about three times in 8,192. The resolver
now proves each candidate with the SAT solver on its whole cone. It refuses ``net3099`` and ``net3098`` and takes
``net3485``, and proves the other seven signals' nets.

``make equiv`` with release 1.3's synthesis stages as hints stopped at its 900 s budget with two read-data points
undecided (``rdata_q[5]`` and ``rdata_q[8]`` at the next edge), and so did a 2,700 s budget. With revision 3's own
synthesis stages, whose ladder names ``u_regs.hold_seen_q``, and the spare flip-flop given that name in the prover's
copy, the proof took 183 s on four threads and the certificate was checked (a trial on the main build), and 133 s in
run 46a.

Run 44a's sign-off equivalence check compares the final netlist with files.synth, which was then a fresh synthesis of
revision 3. That synthesis builds the precoder's products otherwise than release 1.3's, and 86 of their registers
stayed undecided, as in release 1.2's ECO (runs/22_release12_equiv.rst). files.synth is now release 1.3's synthesized
netlist with the nine gates of the change, each named after its spare (``make metal``, ``metal_change.py synth``).
The proof of the final netlist against revision 3's RTL is ``make equiv``.

3 Figures
=========

The table gives the figures of run 44 against run 40 of release 1.3.

==================================  ==================  ==================
Figure                              Release 1.3         Release 1.4
==================================  ==================  ==================
Setup at SS, func                   +15.92 ps           +15.92 ps
Hold at FF                          +8.61 ps            +8.61 ps
Power at the workload (estimate)    121.03 mW           121.03 mW
Static IR drop (estimate)           2.01%               2.01%
Placed standard cells               94,717              94,717
Cells added, removed, moved         --                  0, 0, 0
Nets rerouted                       --                  21, all touched by the change
==================================  ==================  ==================

The new logic's paths have these slacks on the final extraction (flow/endpoint_slacks.tcl, SS setup and FF hold).
The read of ``STATUS`` bit 5 is the tightest, from the address register through ``status_read`` and ``read_bit5``.

==========================================  ==============  ==============
Through                                     Setup at SS     Hold at FF
==========================================  ==============  ==============
``read_bit5`` into ``rdata_q[5]``           +32.8 ps        +39.3 ps
``read_bit8`` into ``rdata_q[8]``           +65.2 ps        +56.6 ps
``HOLD_SEEN`` next state                    +143.6 ps       +41.6 ps
``status_read``, ``info_read_high``         +226.1, +215.8  +89.7, +64.5
==========================================  ==============  ==============

``rdata_q[5]`` and ``rdata_q[8]`` lose 37 and 51 ps of setup against release 1.3 and keep at least +32.8 ps. The
endpoints that the change reaches are those fed by a net that it touches and those behind the registers of the tapped
clock leaf, 2,066 in all. Outside them the largest loss of hold is 0.06 ps, but 1,681 endpoints lose more than 1 ps of
setup at SS, at most 1.76 ps (``u_cal_seq.active_state_q[1]``). Their paths start at the compute reset register, and
the inverter after it (``rebuffer3713``) now drives 2.94 fF in place of 2.78: the change's wires pass beside its
net, and the coupling delays every synchronous reset path by about 1.3 ps. The 1 ps bound is missed, and the item is
open.

The spares that the change used leave 3,051 free, and the reach of every kind stays within 0.1 um of release 1.3's.
``make spare-use`` fails on one input: ``hold_kept`` takes the write data bit from a driver 16.8 um away, over the
15 um reach. The Liberty models changed by at most 0.01 ps in any table value (``make lib-compare``), and the SDC only
in the reference register of the compute clock's port budgets.

4 Sign-off
==========

Run 44 gave SIGNOFF PASS with 30 checks passed, and every own check of ``make signoff`` passed. The lines below are
from its log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 425 s
   PASS  frozen       19 of 19 items passed, 483 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  gatesim      24 of 24 items passed, 1318 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carillon: 30 passed; not applicable: lock, antenna, levels, record
   SCAN PASS 16 chains, 991 cycles
   FLOORPLAN CHECK PASS
   SPARE CHECK PASS: 3060 spares in the layout (9 used), 3060 in views/carillon_spares.csv, 0 problems

Run 45, the release bars on the same build, gave ``SIGNOFF PASS carillon: 31 passed; not applicable: lock, antenna,
levels``, with ``PASS  record       19 of 19 items passed``. The lock check has nothing to compare in the clone's
folder, and ``signoff lock`` passes in the project's own. Run 46 passed its 18 steps.

5 Not run
=========

No ATPG ran. The scan shift simulation and the floorplan check ran on the final layout with the chains unchanged. No
run judged the change against a chip top.
