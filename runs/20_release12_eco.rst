..
   ==========================================================================
   20_release12_eco.rst             Runs 27a to 27p: the functional ECO
   ==========================================================================

##############################################
Runs 27a to 27p: the functional ECO of rev. 2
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

=====  ===================================================================  ===========  ==============
Run    Change                                                               Setup (ps)   Sign-off
=====  ===================================================================  ===========  ==============
27a    first patch: cones rebuilt to register outputs, 127 gates removed    -128.5       --
27b    a buffer of its own where the patch reads a start net at two pins    -49.3        --
27c    new cells on failing paths take their SLVT twin                      -13.4        --
27d    start cells locked during repair (repair had moved 48 of them)       +4.6         --
27e    revision 1's read data and the counters' next values kept (20 gates  -32.8        --
       removed)
27f    new flip-flops on leaves by the setup and hold their registers keep  -12.2        +6.7 / +8.7
       (2.5 ps and 1.5 ps a sink), flops of the free clock placed by logic
27g    a second repair round on the rerouted database                       3,399 DRC    --
27h    chains kept within one flip-flop: quotas, appended groups behind     -24.3        +3.2 / +8.2
       buffered hops
27i    each counter's 16 bits on one leaf                                   -34.9        --
27j    counters' increment looking ahead by groups of four (third RTL       -31.2        --
       form)
27k    new logic held to a fanout of 10 and a slew of 80 ps in repair       -12.9        +2.0 / +1.3
27l    the scan input's hold counted in a leaf's room                       -9.8         +5.6 / +5.7
27m    the last gate of each rewired register one drive stronger            -13.5        +2.3 / +5.7
27n    the flow's barred cells (HB1xp67, INVxp33, NOR2xp33) barred in the   -19.6        -3.9 / +5.7
       repair too, as a hold cell had broken the scan trace
27o    the counter word formed ahead of the read data base (fourth RTL      +8.3         +13.6 / +6.1,
       form); no new sink on a port register's leaf                                      clocks fail
27p    every new flip-flop placed beside its leaf, scan groups joined at a  -0.8         +14.4 / +8.6
       chain's last hop between clock groups (the release)
=====  ===================================================================  ===========  ==============

Runs 27a to 27d used the first form of the RTL, 27e to 27i the second, 27j to 27n the third and 27o onwards the
fourth, which differ only in the nets that synthesis keeps and in how the read data is formed. Sign-off figures are setup at SS and hold, in ps. The ECO's reading lies 15 to 28
ps below the sign-off command's on the same layout, so its repair aims at endpoints that sign-off passes, and stops
where it judges further steps to cost more than they gain.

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
- Keeping the chains within one flip-flop appends part of the new flip-flops (73 in the release) to the ends of the
  chains far from the register block, behind a buffer at each end of the long hop. In 27h that cost 3.5 ps of
  sign-off setup against 27f.
- The counters' carry rippled through nine OR gates in 27f to 27i. Looking ahead by groups of four took the counters
  out of the worst paths. Their clear decode then drove 21 loads at 106 to 133 ps of slew, which the fanout and slew
  bound on the new logic mended (27k).
- A leaf's room first counted the hold at its registers' data inputs only. Sign-off found +1.3 ps of hold on a start
  scan hop whose capturing leaf had taken new sinks; with the scan input counted, hold came back to +5.7 ps (27l).
- ``u_regs.rdata_q[2]`` had +65.7 ps in release 1.1 and fell to +5.6 ps in 27l: the counters joined the read data in a
  five-input gate after the start's whole read mux, and the start's decode read 6.5 ps later from a clock leaf whose
  neighbours took new sinks. Forming the counter word ahead of the base, so that one two-level gate follows it (27o),
  gave +13.6 ps at sign-off.
- In 27o the counter flip-flops, placed by their logic, hung on leaves up to 20 um away: 105 clock pins read up to
  104 ps of slew at TT (limit 60), and a counter that ended a scan chain became a port register 40 ps late (limit
  33.9). Every new flip-flop is now placed beside its leaf, and a group of new flip-flops joins a chain at its last
  hop between two clock groups, ahead of the chain's own last flip-flop, which keeps driving the scan output.
- The ECO rebuilt the start twice by accident: the start's stamp counted the thread count, and a target run with four
  threads made it stale. The start is now always built on eight threads, at which release 1.1 was signed off.
