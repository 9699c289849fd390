..
   ==========================================================================
   07_scan_hold_buffers.rst         Hold buffers on the scan hops
   ==========================================================================

#############################################
Hold buffers on the scan hops of run 09
#############################################

1 Run
=====

The signed-off layout of run 09 was read with the parasitics, timing and power of run 10 by
``make scan-hold-report SCAN_HOLD_SIGNOFF=build/so/release1``, which times every hop from a scan flip-flop's QN to
the next SI pin at FF and SS in an OpenROAD session of its own (functional constraints, sign-off derates, four
threads). Its hold slacks equal those of the sign-off to 0.001 ps at the SI pin of every hop. Leakage is taken from
the sign-off power table at TT. Nothing in the layout was changed.

2 Findings
==========

The layout holds 8,345 hold buffers, 8.3% of its 100,304 standard cells. Repair names each one ``hold<N>``, and they
are BUFx2 (6,069), BUFx4 (2,260) and BUFx3 (16), all LVT. Of these, 6,423 sit on QN-to-SI hops and drive nothing
else, 37 drive an SI pin and a functional pin, 33 sit at scan ports and 1,852 are on functional paths (589 of them
behind input ports, 929 reaching a D pin). Together they take 674.5 um2, 4.58% of the standard-cell area, and
10.06 uW of leakage, 0.60% of the block's 1,680 uW and 3.83% of the standard cells' 262.5 uW. The hop buffers alone
are 515.5 um2 (3.50%) and 7.98 uW.

The SI pin is not the cause. At FF the SI hold of SDFHx1_ASAP7_75t_L, which launches 12,330 of the 13,849 hops, is
4.9 ps for a falling input, close to the 3.6 ps of its D pin. A hop with no wire and no clock skew therefore has
time to spare, as the following budget shows for a falling QN, which binds (clock slew 11.4 ps, SI slew 23.3 ps).

=============================================  =========
Item (FF, SDFHx1_ASAP7_75t_L)                  ps
=============================================  =========
QN clock-to-output, one SI pin, no wire        28.0
Same, with the 0.95 early derate               26.6
SI hold                                        4.9
Hold uncertainty                               8.0
Spare at sign-off                              13.7
Flow hold margin                               10.0
Spare left to the flow                         3.7
=============================================  =========

Only the SLVT SDFHx1 (381 hops) falls 1.9 ps short of the flow's margin on a zero-wire hop with no skew. The clock
tree itself is balanced, and the median nominal skew is below 0.1 ps in each group of the table below. What the hops
lack is the early and late spread of the clock paths that their two flip-flops do not share. Each register group of
up to 32 shares a clock gate with a subtree of its own, but the chains are stitched by location after global
placement, before the tree exists, with each half strip of the die ordered by height alone. As a result 56.4% of the
hops join flip-flops under different clock gates. Their
clock paths part high in the tree, with 11.2 ps of reconvergence credit against 21.1 ps on one leaf, and the
unshared branches give them a median effective skew of 10.8 ps. About half of that comes from the 5% derates and the
rest from the library's pin-capacitance ranges, which the timer reads at their smallest early and largest late. That
is well past the 3.7 ps that a zero-wire hop has to spare, so repair put a buffer on 68.6% of these hops, while hops
on one leaf need almost none. The following table gives the hops at FF by where their flip-flops hang on the clock tree.

=============================  ======  ======  =============  ============  ===================  ===========
Launch and capture on          Hops    Share   Buffered hops  Hold buffers  Effective skew (ps)  CRPR (ps)
=============================  ======  ======  =============  ============  ===================  ===========
Same leaf buffer               5,286   38.2%   0.4%           22            0.3                  21.1
Same clock gate, other leaf    756     5.5%    4.6%           37            2.6                  18.5
Different clock gates          7,807   56.4%   68.6%          6,400         10.8                 11.2
=============================  ======  ======  =============  ============  ===================  ===========

Hops that cross leaves are 61.8% of all and carry 0.75 hold buffers each, against 0.004 on one leaf. The 10 ps
margin, not sign-off, asks for most of the buffers. Without them 858 hops would fail hold at FF and 4,950 would fall
inside the margin, while at SS only 118 and 731 would, so FF binds. The report gives these lines.

::

    hops                    count  nominal    OCV derates effective   CRPR QN delay  short  added  slack
    unbuffered               8436    -0.02   0.38    0.15      0.47  20.36    34.50  -8.57   0.17  18.98
    buffered                 5413     0.34  12.93    7.36     12.55   7.83    31.74   3.67  13.86  21.36
    FF:    858 at sign-off,   4950 with the flow's 10 ps margin
    SS:    118 at sign-off,    731 with the flow's 10 ps margin

A single hold buffer adds a median 13.5 ps to a hop that lacks 2.8 ps, so the buffered hops end with a median hold
slack of 21.4 ps at FF. The worst hold slack of the block (4.8 ps at FF, 17.3 ps at SS, the same in both modes)
is on a hop from a scan input port.

3 Recovery
==========

No recovery was made. Stitching each chain gate by gate, with the flip-flops of one clock gate consecutive and the
gates in location order, would turn most of the 7,807 hops between gates into hops on one gate, so most of the
6,423 hop buffers (515.5 um2 and 7.98 uW) could go, at the cost of some chain wire. This is an estimate, since at
least one hop per gate and per leaf (296 gates, 919 leaves) still crosses.

4 Not checked here
==================

No restitched layout was run, so the recovery above is not measured. The delay that a hop lacks is reckoned on the
final layout with its buffers taken out of the arrival, not timed again without them, and repair ran earlier on
placement and global-route parasitics, which is why 5,413 hops are buffered where 4,950 fall short now. The hops were
timed with the functional constraints only. The 1,852 buffers on functional paths were counted but not diagnosed.
Leakage is the TT figure of the sign-off power table, and no other corner was read.
