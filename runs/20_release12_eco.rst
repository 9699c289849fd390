..
   ==========================================================================
   20_release12_eco.rst             Runs 27a to 27l: the functional ECO
   ==========================================================================

##############################################
Runs 27a to 27l: the functional ECO of rev. 2
##############################################

1 Method
========

Revision 2 (specification section 4.10) was written into the routed database of release 1.1 rather than
implemented anew. ``make start`` rebuilds release 1.1 from commit 727cc5d of the checkout's own history, and its final
DEF equals that of sign-off run 22 (SHA-256 bc0a0b3ca863). ``make eco`` then runs two steps.

- scripts/eco_patch.py reads the start's netlist and the netlist that synthesis (the release's script and settings)
  gives for the new RTL. Every net of both goes into one AIG, which ABC sweeps with SAT (``&fraig``), so that nets of
  equal function share a node. Registers, macro outputs and ports are the cut points, matched by name. 157 points
  change function: the 140 new registers, ``rdata_q[15:0]`` and ``error_q``. A further 443 points that the sweep left
  apart were proved equal one by one (``iprove``). Each changed point is rebuilt from the new netlist, gate by gate,
  back to the first nets that the layout already carries.
- flow/eco_function.tcl writes the patch into the database: it removes the start gates left without a load, hangs the
  new flip-flops on existing clock leaves, places the new cells beside what they connect to, stitches them into the
  chains, routes the changed nets again, repairs timing on the patched logic only and restores fill.

Two RTL choices keep the patch small. The read data of revision 1 is kept as one net a bit (``rdata_base``), so the
start's read mux serves unchanged and the counters join at the register. Each counter's next values are kept as nets
too, so the late, hold-qualified event only selects between them.

2 Trials
========

Each trial ran flow/eco_function.tcl on the same start and patch, 20 to 25 s each on eight threads. The figures are
the ECO's own reading of setup at SS after extraction. Two trials were also read by the sign-off command
(``--only slack``).

=====  ===================================================================  ===========  ==========
Run    Change                                                               Setup (ps)   Sign-off
=====  ===================================================================  ===========  ==========
27a    first patch: cones rebuilt to register boundaries, 127 gates removed -128.5       --
27b    a buffer of its own where the patch reads a start net at two pins    -49.3        --
27c    new cells on failing paths take their SLVT twin                      -13.4        --
27d    start cells locked during repair (repair had moved 48 of them)       +4.6         --
27e    revision 1's read data and the counters' next values kept (20        -32.8        --
       gates removed)
27f    new flip-flops on leaves by the setup and hold their registers keep  -12.2        +6.7
       (2.5 ps and 1.5 ps a sink), flops of the free clock placed by logic
27g    a second repair round on the rerouted database                       router left  --
                                                                            3,399 DRC
27h    chains kept within one flip-flop: quotas, appended groups behind     -24.3        +3.2
       buffered hops (the release)
=====  ===================================================================  ===========  ==========

Runs 27a to 27d used the first form of the RTL, 27e onwards the second. The ECO's reading lies 19 to 28 ps below the
sign-off command's on the same layout, so its repair aims at endpoints that sign-off passes, and stops where it
judges further steps to cost more than they gain.

3 Findings
==========

- New loads on the start's address decode slowed start paths (``acc_value_q``, -128 ps in 27a). A buffer on each start
  net that the patch reads at two pins and four others, at three pins, or from a driver with under 30 ps of setup,
  took that back.
- Each new sink delays its leaf by about 2.5 ps at SS. Four counters' bits on the leaf of ``u_regs.state_q[0]``
  delayed its launch by 9 ps, which took the read path from +29.4 ps to under +10. Leaves now take only what the setup
  of their registers' launches and the hold at their inputs can pay for, at most eight.
- A flip-flop placed by its logic and hung on a leaf 10 to 20 um away arrives up to 50 ps after the leaf's own
  registers, which the counters' carry paths pay for. Behind a clock gate, whose ICGx1 drives its leaf directly, that
  cost 47 ps of hold in one trial, so those flip-flops are given their leaf first and placed beside it.
- Keeping the chains within one flip-flop appends 105 of the new flip-flops to the ends of chains 0 to 7 and 13 to 15,
  which lie far from the register block. Their long hops are buffered at both ends, and the trial cost 3.5 ps of
  sign-off setup against 27f.
