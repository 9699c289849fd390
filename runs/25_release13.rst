..
   ==========================================================================
   25_release13.rst                 Release 1.3: full flow in the slot
   ==========================================================================

#################################################
Runs 39c to 42: Release 1.3 in Release 1.2's Slot
#################################################

1 Runs
======

Release 1.3 builds revision 2 of the RTL anew by the full flow, in the outline, pins and SRAM places of release 1.2,
with the spare-cell field of runs/24_spares.rst. Trials ran the flow on four threads in folders of their own; runs 39c
to 41 ran it on eight, as the release does. The following table lists the runs.

======  ========  ===============================================================================================
Run     Commit    Purpose and result
======  ========  ===============================================================================================
r13     7d3d4db   full flow of revision 2, synthesized afresh: flow setup +27.7 ps, hold at FF +6.5 ps
                  (router's extraction), 2,943 hold buffers
r13a    fec9ec3   hold repair without padding at global route only: 1,960 hold buffers, hold at FF +3.1 ps
                  before and +8.2 ps after the ECO round
r13b    fec9ec3   the same behind the tree too: 1,558 hold buffers, hold at FF +8.3 ps after the ECO round
corr    fec9ec3   correlator held to the south half east of x = 70 um by a placement region (trial only)
39c     2541abe   whole sign-off: FAIL, electrical (scan_en tree downsized)
39d     9690794   whole sign-off: FAIL, record only (the new layout's wire length)
40      9006ee4   ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, empty HOME and build
41      9006ee4   ``signoff run signoff/carillon.toml --release`` on the build of run 40
42a     7dc47d8   ``.ci/run`` in a fresh clone: 17 steps passed, the CI gate failed on two router warnings that
                  its list lacked (GRT-1345 from the downsizing, RSZ-9918 on the spares' tie nets)
42      fb0c697   ``.ci/run`` in a fresh clone, after both were listed
======  ========  ===============================================================================================

2 Slot
======

The fresh netlist moved all 418 ports along their edges: the edge regions of flow/pins.tcl only order the ports, and
the pin placement after global placement follows the netlist. ``make pin-slot`` now writes flow/pin_slot.tcl from the
abstract of release 1.2 (2f68795), and the floorplan gives each port that exact shape, fixed, so that the later pin
placement leaves it. The first try marked them placed, and that placement moved 335 of them again. The routed layout's
PINS then equal those of release 1.1's final DEF, which ``make start`` rebuilds, in every shape and place, and
views/carillon.lef is equal byte for byte to release 1.2's (``git diff 2f68795 -- views/carillon.lef`` is empty).
[frozen] keeps pins, pin order and outline with no except list, and passes in runs 39d and 40. The floorplan script
is unchanged, so the SRAMs stand where they stood.

3 Timing, Clock Tree and Power
==============================

3.1 Hold buffers
----------------

Before detailed routing the router's hold repair pads ends that meet the margin narrowly (runs/18_hold_buffers.rst).
Repair that leaves such ends alone (``HOLD_REPAIR_ARGS``, tools/README.rst) ends that, behind the tree and at global route. Ends then come out of routing a little under the
margin, so a stamped ECO round on the routed database, which reads sign-off's extraction, repairs the few under 8 ps
(10 in run 40, with 9 buffers).

=================================  ==========  ==========  ==========
Figure                             r13         r13a        r13b
=================================  ==========  ==========  ==========
Hold buffers                       2,943       1,965       1,558
Hold at FF after routing (ps)      +3.4        +3.1        +1.5
Hold at FF after the ECO round     --          +8.2        +8.3
=================================  ==========  ==========  ==========

With the field and the SRAM clock change, release 1.3 holds 1,390 hold buffers (``make hold-classes``): 761 on
register D pins, 393 on SRAM inputs and 221 on scan hops, against 2,578 in release 1.2.

3.2 Launch clocks of the worst setup paths
------------------------------------------

In release 1.1 the launch clock of each of the ten worst setup paths arrived 19.8 to 40.6 ps after the capture clock
across two clock gates (runs/15_release11_paths.rst); release 1.2 kept that tree and its arrivals were not recorded
again. On the first full flow of revision 2 the real late-to-late skew between the two registers of each path was only
-12 to +13 ps, and the rest of the 11 to 35 ps was the 5% derate on the unshared part of the two clock paths: the tree
builder hangs gates that trade data on branches that part 67 to 128 ps down a tree of about 288 ps. Gate places,
branch lengths and the SRAM buffers were not the cause. A trial that gave each group of up to 12 gates sharing the
worst 8,000 paths a driver of its own moved the forks to 132 to 230 ps and gained 9.0 ps of routed setup, but added
31 ps of insertion delay, 5 ps of spread and 218 hold buffers, and it was not taken. Section 4 gives the ten worst
paths of release 1.3.

3.3 SRAM clock lead and clock gates
-----------------------------------

The SRAM clock taps were ranked with a fixed 30 ps for the buffer and its wire, which is 45 to 50 ps, so every try was
a leaf net and the pins landed 14 to 30 ps after their aim. The search now learns that delay from the nets it has
timed: on the first full flow the lead went from 34.4 to 63.7 ps at SS (17.7 to 32.6 at FF), and the hold buffers at
SRAM inputs from 904 to 635. Splitting every clock gate of over 32 registers in two gave 543 gates, 49 ps more
insertion delay, 747 more hold buffers and 5 ps less setup, so the specification (section 8) now keeps one gate to an
enable group, as synthesis builds it.

3.4 Correlator
--------------

Held to the south half east of x = 70 um, the correlator's 4,846 cells pushed the Farrow units and delay lines off
their place beside the ``dac_`` pins: the placed layout read setup -403.9 ps at SS, -387.6 ps after global routing,
with 296 global-route overflows. The specification (section 8) keeps the placer's choice and gives that reason.

3.5 Timer against sign-off
--------------------------

The flow's final reports read sign-off's extraction (runs/23_final_extraction.rst), and so do the leakage stage and
the ECO round. On the release layout the flow's report (eco_timing.rpt) reads setup +15.9 ps at SS and hold +8.6 ps at
FF, and sign-off reads +15.92 and +8.61 ps (run 39d).

3.6 Downsizing
--------------

The router's own power recovery resized no cell, so flow/downsize.tcl gives cells above the smallest master of their
function and Vt that master in slack bands, while setup keeps 20 ps (or the worst slack before) on global-route
parasitics. In run 40 it took 2,903 cells to their smallest master and recovered 58.0 um2 before detailed routing.
Run 39c showed one fault: cells on no timed path had been downsized too, among them the scan_en tree, which is a
constant in func, and sign-off found 7,205 SE pins over the slew limit. Such cells now keep their size.

``make power-record`` on run 39d counts what is left above the smallest masters against release 1.1 (run 22).

=========================================  ===========  ===========
Figure                                     Release 1.1  Release 1.3
=========================================  ===========  ===========
Cells above the smallest master            7,584        4,199
Area above the smallest masters (um2)      212.7        122.0
Power of those cells at the workload (mW)  5.26         3.07
=========================================  ===========  ===========

The power that the downsizing alone saves was not measured apart from the rest of the flow's changes. Standard-cell
leakage at TT is 175.8 uW against 159.4 uW in release 1.1, because the leakage stage now stops at a guard of 20 ps on
sign-off's extraction rather than 12 ps on the router's, and the spares add 4.0 uW; the block's leakage is 1.594 mW
against 1.59 mW in release 1.2.

4 Results
=========

The following table compares release 1.3 (run 40) with release 1.2 (run 36).

=================================  =====================  =====================
Figure                             Release 1.2            Release 1.3
=================================  =====================  =====================
Setup at SS, func                  +10.87 ps              +15.92 ps
Hold, worst corner                 +8.83 ps at FF         +8.61 ps at FF
Power at the workload              121.6 mW               121.03 mW
Leakage at TT (block)              1.59 mW                1.594 mW
Standard-cell area                 14,330 um2             14,170 um2 (spares 377.8)
Placed standard cells              95,880                 94,717
Hold buffers                       2,578                  1,390
SLVT share                         4.03%                  5.93%
Mean clock latency at SS           268.4 ps               249.1 ps
IR drop                            1.99%                  2.01%
views/carillon.lef                 --                     equal byte for byte
=================================  =====================  =====================

The ten worst setup paths of release 1.3 at SS follow, from ``make path-record`` on the sign-off folder of run 39d,
whose layout run 40 rebuilt byte for byte.

==  ==============================================  ===================================  ========================================  =====  ======  =====  ==========================================
#   Start                                           End                                  Unit                                      Cells  Wire %  Slack  Limit
==  ==============================================  ===================================  ========================================  =====  ======  =====  ==========================================
1   accepted_q[1]/QN                                room_q[27]/D                         g_layer[3].u_layer_buf to u_layer_reader  16     0.5     15.9   logic depth
2   g_antenna[3].sample_q[0]/QN                     g_antenna[3].product_ii_low_q[13]/D  u_precoder                                15     1.1     16.0   logic depth, precoder weight x sample byte
3   g_part[0].power1_q[12]/QN                       g_part[0].high1_q[25]/D              g_chain[3].u_farrow                       15     0.9     16.0   logic depth, Farrow c1 x delay power
4   g_tree[2].g_branch[4].g_level2.level2_q[5]/QN   g_lag[19].u_lag.product_qq_q[14]/D   u_correlator                              14     1.4     16.0   logic depth, correlator 8 x 8 product
5   g_tree[0].g_branch[1].g_level2.level2_q[10]/QN  g_lag[6].u_lag.product_ii_q[9]/D     u_correlator                              11     1.3     16.0   logic depth, correlator 8 x 8 product
6   g_part[1].power1_q[1]/QN                        g_part[1].low1_q[23]/D               g_chain[2].u_farrow                       18     0.7     16.1   logic depth, Farrow c1 x delay power
7   g_part[0].c1_q[14]/QN                           g_part[0].high1_q[23]/D              g_chain[1].u_farrow                       10     0.9     16.1   logic depth, Farrow c1 x delay power
8   g_part[0].x2_q[7]/QN                            g_part[0].c1_q[18]/D                 g_chain[2].u_farrow                       18     0.7     16.1   logic depth, Farrow c1 shift-add sum
9   g_part[1].x2_q[0]/QN                            g_part[1].partial0_q[33]/D           g_chain[1].u_farrow                       14     0.5     16.2   logic depth, Farrow product sum
10  g_lag[7].u_lag.product_ii_q[7]/QN               g_lag[7].u_lag.partial_re_q[26]/D    u_correlator                              13     0.8     16.2   logic depth, correlator lag sum
==  ==============================================  ===================================  ========================================  =====  ======  =====  ==========================================

The next table splits their time. The capture clock includes the reconvergence pessimism that is given back.

==  ============  ==========  ==========  ==========  =============  =====  ===========  =========
#   Launch clock  Clock to Q  Cell delay  Wire delay  Capture clock  Setup  Uncertainty  Span (um)
==  ============  ==========  ==========  ==========  =============  =====  ===========  =========
1   275.2         71.5        501.5       3.0         231.3          22.2   20.0         16.6
2   275.8         60.0        526.1       6.8         241.6          15.1   20.0         22.9
3   266.7         69.9        518.5       5.5         241.6          23.0   20.0         18.7
4   259.5         70.0        519.4       8.4         238.4          23.0   20.0         35.8
5   264.3         61.9        519.7       7.5         240.5          29.1   20.0         32.0
6   266.9         89.4        513.3       4.4         255.0          23.0   20.0         12.2
7   276.2         125.1       471.1       5.5         259.0          23.0   20.0         5.7
8   270.2         60.3        543.6       4.5         258.9          22.2   20.0         6.5
9   271.8         82.7        512.0       3.1         251.2          23.4   20.0         18.8
10  273.1         84.5        499.4       5.0         250.4          30.3   20.0         46.4
==  ============  ==========  ==========  ==========  =============  =====  ===========  =========

The launch clock arrives 11.2 to 43.9 ps after the capture clock, against 19.8 to 40.6 ps in release 1.1, and in
every path the two registers do not share a clock gate. With equal arrivals they would have 27 to 60 ps of slack.

Latency 21, spread 0, interval 4 and hold response 1 are unchanged. The spares add 3.96 uW of leakage at TT, so the
block leaks about 1.590 mW without them.

5 Sign-off
==========

Run 40 gave SIGNOFF PASS with 30 checks passed (lock not applicable in the clone's folder, record renewed) and every
own check passing, with ``make equiv`` proving the final netlist, spares included, equal to the RTL; its final DEF
equals that of run 39d (SHA-256 ceb50a7ed5c3). Run 41 gave SIGNOFF PASS with 31 checks passed, record included, and
nothing open. Run 42 passed its 18 steps in 19 minutes.

6 Not Run or Open
=================

No equivalence run compared a netlist with a clock gate cloned, because no clone was taken. The power saved by the
downsizing alone was not measured. The launch-clock derate of section 3.2 stays, and so do the items of the README.
