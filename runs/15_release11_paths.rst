..
   ==========================================================================
   15_release11_paths.rst           Worst paths and clocks of release 1.1
   ==========================================================================
   Written by scripts/path_record.py (make path-record) from a sign-off run's folder.

##############################################
Carillon-ULP Worst Paths, Clock Tree and Power
##############################################

1 Source
========

Run 22 timed the layout in build/carillon/final.def (SHA-256 bc0a0b3ca863, verdict PASS) in the modes func and shift at
SS, TT and FF. Slacks and endpoints below are that run's. Its reports keep 5 paths a group and do not part wire delay
from cell delay, so every point of the ten worst setup paths and every clock sink were timed again in own OpenSTA
sessions (scripts/path_record.tcl, one corner's Liberty each) on that DEF, the run's extracted parasitics of the corner
and the functional constraints. The ten setup slacks of those sessions differ from the run's by 0.001 ps at most, and
their register clock arrivals agree within 0.5 ps. Times are in ps.

2 Setup Paths at SS
===================

The ten worst setup endpoints of the mode func at SS are listed below. Names stand below their unit, without the suffix
that synthesis gives register names. Cells count the instances between the launching and the capturing register, and the
wire share is the wire delay over the whole data path delay, clock-to-output included.

==  ===================================  ===================================  =========================================  =====  ======  =====  ==========================================
#   Start                                End                                  Unit                                       Cells  Wire %  Slack  Limit
==  ===================================  ===================================  =========================================  =====  ======  =====  ==========================================
1   g_part[1].x1_q[2]/QN                 g_part[1].c2_q[15]/D                 g_chain[2].u_farrow                        17     0.6     14.6   logic depth, Farrow c2 shift-add sum
2   u_sram.dp_rdata_q[22]/QN             g_part[1].c2_q[18]/D                 g_chain[2].u_delay to g_chain[2].u_farrow  18     0.6     15.3   logic depth, Farrow c2 shift-add sum
3   g_current[1].current_q[25]/QN        g_antenna[3].product_iq_low_q[17]/D  u_precoder                                 20     0.9     15.6   logic depth, precoder weight x sample byte
4   g_part[1].power2_q[11]/QN            g_part[1].high2_q[26]/D              g_chain[1].u_farrow                        14     1.0     15.8   logic depth, Farrow c2 x delay power
5   g_part[1].x1_q[3]/QN                 g_part[1].c3_q[17]/D                 g_chain[0].u_farrow                        20     0.7     15.8   logic depth, Farrow c3 shift-add sum
6   g_antenna[2].product_qi_low_q[0]/QN  g_antenna[2].complex_im_q[26]/D      u_precoder                                 19     0.4     15.8   logic depth, precoder complex sum
7   g_part[1].x1_q[3]/QN                 g_part[1].c1_q[18]/D                 g_chain[0].u_farrow                        22     0.7     15.9   logic depth, Farrow c1 shift-add sum
8   empty_out_q[1]/QN                    g_part[1].c2_q[17]/D                 g_chain[1].u_delay to g_chain[1].u_farrow  17     1.4     15.9   logic depth, Farrow c2 shift-add sum
9   u_sram.dp_rdata_q[3]/QN              g_part[0].c2_q[18]/D                 g_chain[2].u_delay to g_chain[2].u_farrow  16     0.8     16.0   logic depth, Farrow c2 shift-add sum
10  u_sram.dp_rdata_q[16]/QN             g_part[1].c3_q[18]/D                 g_chain[2].u_delay to g_chain[2].u_farrow  18     0.7     16.0   logic depth, Farrow c3 shift-add sum
==  ===================================  ===================================  =========================================  =====  ======  =====  ==========================================

The next table splits each path's time. The capture clock includes the reconvergence pessimism that is given back, and
the span is the distance from the launching to the capturing register.

==  ============  ==========  ==========  ==========  =============  =====  ===========  =========
#   Launch clock  Clock to Q  Cell delay  Wire delay  Capture clock  Setup  Uncertainty  Span (um)
==  ============  ==========  ==========  ==========  =============  =====  ===========  =========
1   290.3         61.2        520.8       3.6         255.2          22.8   20.0         16.2
2   281.3         68.6        521.9       3.7         255.3          22.5   20.0         15.9
3   289.9         68.2        530.4       5.4         267.1          15.7   20.0         8.5
4   290.6         94.8        497.2       6.2         270.0          23.4   20.0         28.9
5   291.5         62.7        514.9       3.9         251.0          20.1   20.0         18.1
6   280.4         74.9        526.0       2.1         254.7          13.5   20.0         5.9
7   291.5         62.7        511.6       4.0         251.3          23.5   20.0         23.2
8   289.1         54.5        536.5       8.6         269.3          22.6   20.0         27.6
9   281.4         79.3        515.7       4.7         261.3          22.3   20.0         21.7
10  281.5         90.2        500.9       4.2         255.2          20.3   20.0         18.1
==  ============  ==========  ==========  ==========  =============  =====  ===========  =========

Of the ten endpoints, 8 lie in u_farrow and 2 in u_precoder, and every path starts at a register. Wire delay is 0.4% to
1.4% of the data path, and the registers stand 6 to 29 um apart, so distance does not set these paths. Logic depth sets
them instead, with 14 to 22 cells of about 29 ps each. Their cell delay of 497 to 536 ps is close to the stage budget of
about 500 ps that the specification (section 9) plans at SS.

In every one of the ten paths the launch clock arrives after the capture clock, net of the pessimism given back, by 19.8
to 40.6 ps (most in path 5). With equal arrivals these paths would have 36 to 56 ps of slack. In all of them the two
registers do not share a clock gate.

No SRAM read path is among the ten, because every read lands in a register at the macro's pins.

3 Hold Paths at FF
==================

The ten worst hold endpoints at FF are listed below for each mode. A scan hop is a path from a flip-flop's QN to the
next flip-flop's SI pin, and a scan input one from a scan_in port to the first SI of its chain.

3.1 Mode func
-------------

The following table gives the mode func, with the clock arrival at the launching and the capturing register at FF (the
mean of early and late, from the own func session).

==  ===========================================  ===========================================  ======================  ============  =============  =====  ========
#   Start                                        End                                          Unit                    Launch clock  Capture clock  Slack  Kind
==  ===========================================  ===========================================  ======================  ============  =============  =====  ========
1   g_part[1].power2_q[1]/QN                     g_part[1].power2_q[3]/SI                     g_chain[0].u_farrow     147.0         149.5          8.8    scan hop
2   hrdata_q[3]/QN                               hrdata_q[27]/SI                              u_ahb_slave             48.7          50.6           9.7    scan hop
3   g_weights[0].g_half[1].shadow_part_q[16]/QN  g_weights[2].g_half[1].active_part_q[14]/SI  u_precoder              147.4         149.2          9.9    scan hop
4   g_part[1].partial0_q[17]/QN                  g_part[1].sum_q[15]/SI                       g_chain[1].u_farrow     150.6         152.6          9.9    scan hop
5   g_part[1].power1_q[1]/QN                     g_part[1].power1_q[12]/SI                    g_chain[1].u_farrow     153.5         153.4          10.0   scan hop
6   g_part[1].power3_q[10]/QN                    g_part[1].power3_q[8]/SI                     g_chain[1].u_farrow     154.4         154.4          10.1   scan hop
7   pend_odd_q[2]/QN                             pend_even_q[7]/SI                            g_layer[1].u_layer_buf  152.4         151.3          10.1   scan hop
8   g_weights[3].g_half[0].shadow_part_q[27]/QN  g_weights[0].g_half[0].shadow_part_q[21]/SI  u_precoder              149.2         149.4          10.2   scan hop
9   u_matrix.dp_rdata_q[26]/QN                   u_matrix.dp_rdata_q[19]/SI                   u_precoder              152.0         152.1          10.2   scan hop
10  g_part[1].power2_q[10]/QN                    g_part[1].power2_q[8]/SI                     g_chain[2].u_farrow     152.7         152.9          10.4   scan hop
==  ===========================================  ===========================================  ======================  ============  =============  =====  ========

Of the ten, 10 are scan hops, 0 scan inputs and 0 functional. On the scan hops the mean launch and capture clocks arrive
within 2.5 ps of each other. In 4 of them the two registers do not share a clock gate, so the early and late derates of
the clock branches they do not share count against hold. The worst functional endpoint, xfer_wdata_q[8]/D in
u_reg_bridge from ahb_hwdata[8], is rank 26 at 10.8 ps.

3.2 Mode shift
--------------

The following table gives the mode shift, with the clock arrival at the launching and the capturing register at FF (the
mean of early and late, from the own func session).

==  ===========================================  ===========================================  ======================  ============  =============  =====  ========
#   Start                                        End                                          Unit                    Launch clock  Capture clock  Slack  Kind
==  ===========================================  ===========================================  ======================  ============  =============  =====  ========
1   g_part[1].power2_q[1]/QN                     g_part[1].power2_q[3]/SI                     g_chain[0].u_farrow     147.0         149.5          8.8    scan hop
2   hrdata_q[3]/QN                               hrdata_q[27]/SI                              u_ahb_slave             48.7          50.6           9.7    scan hop
3   g_weights[0].g_half[1].shadow_part_q[16]/QN  g_weights[2].g_half[1].active_part_q[14]/SI  u_precoder              147.4         149.2          9.9    scan hop
4   g_part[1].partial0_q[17]/QN                  g_part[1].sum_q[15]/SI                       g_chain[1].u_farrow     150.6         152.6          9.9    scan hop
5   g_part[1].power1_q[1]/QN                     g_part[1].power1_q[12]/SI                    g_chain[1].u_farrow     153.5         153.4          10.0   scan hop
6   g_part[1].power3_q[10]/QN                    g_part[1].power3_q[8]/SI                     g_chain[1].u_farrow     154.4         154.4          10.1   scan hop
7   pend_odd_q[2]/QN                             pend_even_q[7]/SI                            g_layer[1].u_layer_buf  152.4         151.3          10.1   scan hop
8   g_weights[3].g_half[0].shadow_part_q[27]/QN  g_weights[0].g_half[0].shadow_part_q[21]/SI  u_precoder              149.2         149.4          10.2   scan hop
9   u_matrix.dp_rdata_q[26]/QN                   u_matrix.dp_rdata_q[19]/SI                   u_precoder              152.0         152.1          10.2   scan hop
10  g_part[1].power2_q[10]/QN                    g_part[1].power2_q[8]/SI                     g_chain[2].u_farrow     152.7         152.9          10.4   scan hop
==  ===========================================  ===========================================  ======================  ============  =============  =====  ========

Of the ten, 10 are scan hops, 0 scan inputs and 0 functional. On the scan hops the mean launch and capture clocks arrive
within 2.5 ps of each other. In 4 of them the two registers do not share a clock gate, so the early and late derates of
the clock branches they do not share count against hold. The worst functional endpoint, xfer_wdata_q[8]/D in
u_reg_bridge from ahb_hwdata[8], is rank 26 at 10.8 ps.

The two modes give the same ten endpoints and slacks, because hold does not depend on the period and the SI pins keep
their hold check whatever scan_en holds. The worst path of the run's func report,
g_chain[0].u_farrow.g_part[1].power2_q[1] to g_chain[0].u_farrow.g_part[1].power2_q[3] at 8.8 ps, passes 0 cells.

4 Clock Trees
=============

The insertion delay is the mean of the early and late arrival of the rising edge at each clock pin, as the sign-off run
measures it, and the spread is the largest less the smallest. The following table gives it for the registers and for the
SRAM clock pins.

=====  ======  ===============  =====  =====  =====  =====  ======
Clock  Corner  Sinks            Count  Min    Mean   Max    Spread
=====  ======  ===============  =====  =====  =====  =====  ======
clk    SS      registers        13771  247.7  265.4  275.5  27.9
clk    SS      SRAM clock pins  11     214.3  231.3  246.5  32.1
clk    FF      registers        13771  138.6  152.2  160.9  22.3
clk    FF      SRAM clock pins  11     123.9  133.9  142.7  18.8
hclk   SS      registers        107    85.7   88.4   91.2   5.4
hclk   FF      registers        107    48.1   49.7   51.9   3.7
=====  ======  ===============  =====  =====  =====  =====  ======

The tree cells and the clock gates of each clock follow. Fanout counts the registers under each gate down to the next
gate.

=====  =======  =========  ===========  ===========  ===============  =================  =======================
Clock  Buffers  Inverters  Other cells  Clock gates  Gated registers  Ungated registers  Fanout min / mean / max
=====  =======  =========  ===========  ===========  ===============  =================  =======================
clk    726      0          0            295          12542            1229               5 / 42.5 / 68
hclk   5        0          0            0            0                107                --
=====  =======  =========  ===========  ===========  ===============  =================  =======================

The trees are built of BUFx12_ASAP7_75t_L and BUFx12f_ASAP7_75t_L and BUFx4_ASAP7_75t_L and BUFx8_ASAP7_75t_L, and the
clock gates are ICGx1_ASAP7_75t_L. At SS the SRAM clock pins arrive 34 ps ahead of the mean register of clk, where the
specification (section 8) plans about 50 ps to meet the macros' input hold without delay chains. No clock net drives
anything but tree cells and clock pins.

5 Power
=======

The following table gives the power of the run by group, in mode func at corner TT with the extracted parasitics.

====================================  ==========  =========
Group                                 Power (mW)  Share (%)
====================================  ==========  =========
Clock tree (buffers and clock gates)  8.75        7.2
Registers                             20.12       16.5
SRAMs (11)                            78.36       64.3
Combinational logic                   14.58       12.0
Total                                 121.80      100.0
====================================  ==========  =========

The SRAM figure holds 45.36 mW from the macros' Liberty views and 33.00 mW that the sign-off configuration states for
them (3.0 mW each), so it is an estimate. Apart from that stated part, 71.59 mW is internal, 15.64 mW switching and 1.58
mW leakage.

The activity comes from the bench's test workload, simulated without cell delays, so glitches are left out. It ran
19,986 ns with clk at 0.678 ns (29,477 cycles of clk and 7,993 cycles of hclk) and used 2,434 nJ. 373,708 of 373,708
cell pins (100.0%) carry activity set from that run, and 0 were left to the timer's default.

6 Not Covered
=============

The hold paths were not timed again, and their endpoints, slacks and kinds are the run's own. Only the clock arrivals
beside them come from the own session at FF. The SRAM views are typical only, so every path and arrival at an SRAM pin
and the SRAM power are estimates. The run extracts one set of parasitics for all corners, so SS and FF differ in the
cells alone. Skew is given as the spread over all registers of a clock, not between launching and capturing pairs.
