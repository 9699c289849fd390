..
   ==========================================================================
   11_scan_order.rst                Scan chains ordered along the clock tree
   ==========================================================================

##################################################
Runs 18a to 18f: scan chains along the clock tree
##################################################

1 Cause and fix
===============

Run 07 (runs/07_scan_hold_buffers.rst) found that the chains, stitched by location after global placement, join
flip-flops under two clock gates on 56% of their hops. Such a hop carries about 10.8 ps of effective skew at FF against
the 3.7 ps that the flow's 10 ps hold margin leaves it, so repair put 6,423 of the release's 8,345 hold buffers on
scan hops.

``flow/scan_order.tcl`` now stitches every chain again in ``flow/post_cts.tcl``, once the tree is built and the SRAM
clock pins hang on it, and before any repair. Each scan flip-flop's leaf is the net on its CLK pin, and its gate is the
first ICG cell found by walking the nets up towards the clock port, so the order depends on no buffer name and follows
any tree. Within a domain the gates (and, where no gate stands above them, the leaves) are taken west to east and cut
into chains of equal length. Each chain then visits its groups on a path from its scan_in port to its scan_out port,
the leaves of a group on a path towards the next group and the flip-flops of a leaf on a path towards the next leaf.
Each path is built nearest neighbour first and then shortened by reversing segments. Every domain keeps its chains and
ports (15 on clk, 1 on hclk), lengths stay within one flip-flop, the port buffers move to the new chain ends, and
repeaters left driving nothing by the old order are removed (none at this point of the flow).

2 Runs
======

Every run used this worktree's build folder with ``NUM_CORES=4`` and the same synthesized netlist and placement. The
flow repeats exactly at a fixed thread count, so the clock-tree DEF of run 18a equals that of run 18f, and that of
run 18b equals that of run 18e, byte for byte. Runs 18b to 18d ran the script of e368c01 before its log lines were
worded as below.

=====  ==========================  ==================================================================================
Run    Commit                      Command
=====  ==========================  ==================================================================================
18a    19dd957 (stitch order)      ``CARILLON_PRE_HOLD_ODB=$PWD/build/keep/before_pre_hold.odb make cts NUM_CORES=4``
18b    e368c01 (tree order)        the same, saving ``after_pre_hold.odb``
18c    e368c01                     ``make cts NUM_CORES=4 HOLD_SLACK_MARGIN=8``, after removing the cts stamp
18d    e368c01                     ``make cts NUM_CORES=4 HOLD_SLACK_MARGIN=6``, after removing the cts stamp
18e    b97a7bb                     ``make final NUM_CORES=4``
18f    b97a7bb without the order   ``make final NUM_CORES=4`` with the ``scan_order.tcl`` line taken out of post_cts.tcl
=====  ==========================  ==================================================================================

Hold buffers were counted by ``make scan-hop-count SCAN_HOP_DEF=...`` on each DEF, and the endpoints below each margin
by ``make hold-margin-counts HOLD_COUNT_ODB=...`` on the two saved databases. A hold buffer counts as one on a scan hop
when everything that it drives, through any further repeaters, is SI pins.

3 Clock-tree stage
==================

Run 18e logged the order it replaced and the one it made.

.. code-block:: text

   [INFO FLW-0955] Scan chains on clk: 15, lengths 917 918 917 918 918 917 918 917 918 918 917 918 917 918 918
   [INFO FLW-0955] Scan chains on hclk: 1, lengths 101
   [INFO FLW-0956] Scan hops before one leaf  5286, one gate   756, two gates  7807, chain wire 34373 um
   [INFO FLW-0956] Scan hops after  one leaf 12920, one gate   602, two gates   327, chain wire 33998 um

The following table compares the clock-tree DEF of both orders at the 10 ps margin. Flip-flops with no gate above them
count as one gate of their clock. The chain wire runs from port to port through the cell centres.

=========================================  ===========  ===========
Figure (cts.def, margin 10 ps)             18a, stitch  18b, tree
=========================================  ===========  ===========
Hops on one leaf                           5,286        12,920
Hops on one gate, two leaves               756          602
Hops between two gates                     7,807        327
Chain wire estimate (um)                   34,373       33,998
Hold buffers                               6,619        1,880
Hold buffers on scan hops                  4,989        231
Hold buffers elsewhere                     1,630        1,649
Setup WNS at SS (ps, cts_timing.rpt)       +15.3        +13.9
Hold WNS at FF (ps, cts_timing.rpt)        +10.0        +6.6
=========================================  ===========  ===========

Of the 231 hop buffers of run 18b, 31 stand behind scan_in ports and 147 on the 327 hops between gates. The FF hold
figure of run 18b is on input port paths (``fb_data[17]``, ``scan_in[14]``), which repair took past 10 ps. The stage
report reads its constraints ahead of its parasitics, so it measures the port budgets from another clock arrival than
the flow does. A session that estimates the parasitics first gives 10.9 ps on the same ``fb_data[17]`` path.

4 Hold margin
=============

Each saved database stands after setup repair and ahead of hold repair, and was timed with placement parasitics in
func, then in shift on top of it, as the flow repairs them. The table gives the hold endpoints below each margin m in
func. Shift gives the same counts within 2 at every m, corner and order. FF binds, since every endpoint below m at SS
is also below m at FF.

======  ==========  ==========  ==========  ==========  ==========  ==========
m (ps)  FF SI       FF SI       FF others   FF others   SS SI       SS SI
        18a         18b         18a         18b         18a         18b
======  ==========  ==========  ==========  ==========  ==========  ==========
0       818         34          240         242         53          13
1       1,000       41          249         248         65          14
2       1,204       46          255         252         79          15
3       1,445       54          263         261         97          15
4       1,662       61          282         278         118         16
5       1,928       70          309         305         152         17
6       2,259       80          352         336         187         18
7       2,744       96          380         382         221         19
8       3,277       114         426         428         265         20
9       3,831       143         470         455         333         23
10      4,383       186         513         507         413         25
11      4,932       260         566         559         503         26
12      5,459       346         608         605         638         26
======  ==========  ==========  ==========  ==========  ==========  ==========

In the stitch order each picosecond of margin between 6 and 12 ps puts 485 to 554 more SI pins below it. In the tree
order it puts 16 to 86 more, and the other endpoints, which the order does not touch, 27 to 52 more. Repair reported
4,901 endpoints below 10 ps in run 18a and 693 in run 18b.

Runs 18b, 18c and 18d built the clock-tree stage with the tree order at three margins, one run at a time.

==========  ============  ==================  ====================
Margin      Hold buffers  On scan hops        Behind scan_in ports
==========  ============  ==================  ====================
10 ps       1,880         231                 31
8 ps        1,740         165                 31
6 ps        1,778         149                 31
==========  ============  ==================  ====================

Repair inserted more buffers at 6 ps than at 8 ps, although fewer endpoints lie below 6 ps, so the count does not
fall steadily with the margin.

5 Final layout
==============

Runs 18e and 18f took both orders through routing at the 10 ps margin. Run 18f gives the layout of release 1.0 again
figures (8,345 hold buffers, 674.5 um2 of them, 100,304 standard cells and 14,718.1 um2).

=======================================  ============  ============
Figure (final layout, margin 10 ps)      18f, stitch   18e, tree
=======================================  ============  ============
Setup WNS at SS (ps, final_timing.rpt)   +31.4         +22.0
Hold WNS at FF (ps, final_timing.rpt)    +0.5          +3.7
Hold WNS at SS (ps, final_timing.rpt)    +11.8         +19.2
Global route overflow                    0             0
Router DRC violations                    0             0
Global route wire (um)                   629,699       623,622
Hold buffers                             8,345         2,510
Hold buffers on scan hops                6,456         350
Hold buffer area (um2)                   674.5         207.2
Standard cells                           100,304       94,415
Standard-cell area (um2)                 14,718.1      14,254.1
=======================================  ============  ============

On run 18e the flow's own finish report, which the CI gate reads (``make ci-gate``, which passes), gives a worst setup
slack of 21.97 ps and a worst hold slack of 7.97 ps. The same report of run 18f was not kept.

The worst setup path of run 18e runs into ``u_precoder.g_antenna[3].product_iq_low_q[13]``, where that of run 18f
ends in a Farrow register, so the different repair after the tree moved the worst path. On run 18e
``make check-floorplan`` passes, with every chain of cts.def and final.def in tree order (350 hops between clock
groups, counting each ungated leaf as a group, and 579 between leaves of a group), ``make check-floorplan-selftest``
refuses the placement order of place.def, and ``make -f tools/checks.mk check-scan`` shifts through all 16 chains of
final.v (``SCAN PASS 16 chains, 982 cycles``).

6 Not checked
=============

No sign-off run was made on the tree order, so its hold and setup slack with extracted parasitics and 5% OCV, its
power and its IR drop are not measured, and ``make equiv`` was not run. The margins of 8 and 6 ps were taken to the
clock-tree stage only. The hold WNS figures of the stage reports include the port budget reference noted in section 3,
in both orders. Leakage was not summed. The margin for the release is not chosen here.
