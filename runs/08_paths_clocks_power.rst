..
   ==========================================================================
   08_paths_clocks_power.rst        Worst paths, clock tree and power
   ==========================================================================
   Written by scripts/path_record.py (make path-record) from a sign-off run's folder.

##############################################
Carillon-ULP Worst Paths, Clock Tree and Power
##############################################

1 Source
========

Run 12 timed the layout in build/carillon/final.def (SHA-256 e158921b0908, verdict PASS) in the modes func and shift at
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

==  =============================  ===================================  ===================  =====  ======  =====  ==========================================
#   Start                          End                                  Unit                 Cells  Wire %  Slack  Limit
==  =============================  ===================================  ===================  =====  ======  =====  ==========================================
1   g_part[0].x1_q[1]/QN           g_part[0].c1_q[18]/D                 g_chain[0].u_farrow  21     0.6     37.5   logic depth, Farrow c1 shift-add sum
2   g_part[1].c3_q[1]/QN           g_part[1].low3_q[21]/D               g_chain[2].u_farrow  16     0.6     38.6   logic depth, Farrow c3 x delay power
3   g_part[1].x1_q[1]/QN           g_part[1].c3_q[18]/D                 g_chain[2].u_farrow  22     0.6     38.7   logic depth, Farrow c3 shift-add sum
4   g_part[1].power3_q[8]/QN       g_part[1].high3_q[25]/D              g_chain[3].u_farrow  17     0.8     39.5   logic depth, Farrow c3 x delay power
5   g_part[1].power3_q[8]/QN       g_part[1].high3_q[26]/D              g_chain[3].u_farrow  17     0.8     39.5   logic depth, Farrow c3 x delay power
6   g_part[0].power3_q[0]/QN       g_part[0].low3_q[26]/D               g_chain[1].u_farrow  18     0.5     39.7   logic depth, Farrow c3 x delay power
7   g_part[0].power3_q[0]/QN       g_part[0].low3_q[25]/D               g_chain[1].u_farrow  18     0.5     39.7   logic depth, Farrow c3 x delay power
8   g_current[1].current_q[19]/QN  g_antenna[2].product_qi_low_q[17]/D  u_precoder           14     1.3     39.8   logic depth, precoder weight x sample byte
9   g_part[1].power3_q[8]/QN       g_part[1].high3_q[19]/D              g_chain[3].u_farrow  16     0.6     39.8   logic depth, Farrow c3 x delay power
10  g_part[1].power3_q[8]/QN       g_part[1].high3_q[17]/D              g_chain[3].u_farrow  16     0.6     40.5   logic depth, Farrow c3 x delay power
==  =============================  ===================================  ===================  =====  ======  =====  ==========================================

The next table splits each path's time. The capture clock includes the reconvergence pessimism that is given back, and
the span is the distance from the launching to the capturing register.

==  ============  ==========  ==========  ==========  =============  =====  ===========  =========
#   Launch clock  Clock to Q  Cell delay  Wire delay  Capture clock  Setup  Uncertainty  Span (um)
==  ============  ==========  ==========  ==========  =============  =====  ===========  =========
1   236.9         64.3        511.3       3.6         220.2          24.5   20.0         16.8
2   236.4         106.3       465.1       3.3         211.4          19.7   20.0         17.0
3   236.2         57.3        517.1       3.7         220.2          25.3   20.0         19.1
4   234.6         62.4        510.5       4.5         221.1          27.6   20.0         21.6
5   234.6         62.4        510.5       4.5         221.1          27.6   20.0         21.9
6   236.2         57.2        504.9       2.7         208.4          25.7   20.0         15.5
7   236.2         57.2        504.9       2.7         208.4          25.7   20.0         15.1
8   233.6         75.5        482.5       7.5         205.3          24.4   20.0         23.2
9   234.6         62.4        515.0       3.8         220.7          23.1   20.0         20.7
10  234.6         62.4        512.9       3.6         220.3          24.3   20.0         19.7
==  ============  ==========  ==========  ==========  =============  =====  ===========  =========

Of the ten endpoints, 9 lie in u_farrow and 1 in u_precoder, and every path starts at a register. Wire delay is 0.5% to
1.3% of the data path, and the registers stand 15 to 23 um apart, so distance does not set these paths. Logic depth sets
them instead, with 14 to 22 cells of about 29 ps each. Their cell delay of 465 to 517 ps is close to the stage budget of
about 500 ps that the specification (section 9) plans at SS.

In every one of the ten paths the launch clock arrives after the capture clock, net of the pessimism given back, by 13.5
to 28.3 ps (most in path 8). With equal arrivals these paths would have 53 to 68 ps of slack. In all of them the two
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

==  =============================  ==================================  =========================================  ============  =============  =====  ==========
#   Start                          End                                 Unit                                       Launch clock  Capture clock  Slack  Kind
==  =============================  ==================================  =========================================  ============  =============  =====  ==========
1   scan_in[9]                     g_part[0].partial1_q[20]/SI         port to g_chain[3].u_farrow                --            127.2          4.8    scan input
2   u_sram.dp_rdata_q[13]/QN       g_part[0].power1_q[6]/SI            g_chain[0].u_delay to g_chain[0].u_farrow  127.1         126.3          7.0    scan hop
3   u_sram.dp_rdata_q[10]/QN       even_pair_q[21]/SI                  g_chain[3].u_delay to u_capture            125.8         128.8          7.7    scan hop
4   scan_in[5]                     g_lag[3].u_lag.partial_re_q[24]/SI  port to u_correlator                       --            129.3          8.2    scan input
5   u_sram.dp_rdata_q[27]/QN       step_fb0_q[11]/SI                   u_capture to u_correlator                  126.9         126.5          8.3    scan hop
6   ahb_hwdata[8]                  xfer_wdata_q[8]/D                   port to u_reg_bridge                       --            41.9           8.3    functional
7   u_sram.dp_rdata_q[6]/QN        tx_word_q[5]/SI                     u_capture to u_correlator                  127.0         126.8          8.4    scan hop
8   u_sram.dp_rdata_q[60]/QN       step_fb1_q[12]/SI                   u_capture to u_correlator                  127.0         126.5          8.4    scan hop
9   u_sram.dp_rdata_q[8]/QN        tx_word_q[8]/SI                     u_capture to u_correlator                  127.4         126.9          8.5    scan hop
10  u_sram.g_stash.stash_q[47]/QN  step_fb1_q[4]/SI                    u_capture to u_correlator                  127.1         126.9          8.5    scan hop
==  =============================  ==================================  =========================================  ============  =============  =====  ==========

Of the ten, 7 are scan hops, 2 scan inputs and 1 functional. On the scan hops the mean launch and capture clocks arrive
within 3.0 ps of each other. In all of them the two registers do not share a clock gate, so the early and late derates
of the clock branches they do not share count against hold. The worst functional endpoint, xfer_wdata_q[8]/D in
u_reg_bridge from ahb_hwdata[8], is rank 6 at 8.3 ps.

3.2 Mode shift
--------------

The following table gives the mode shift, with the clock arrival at the launching and the capturing register at FF (the
mean of early and late, from the own func session).

==  =============================  ==================================  =========================================  ============  =============  =====  ==========
#   Start                          End                                 Unit                                       Launch clock  Capture clock  Slack  Kind
==  =============================  ==================================  =========================================  ============  =============  =====  ==========
1   scan_in[9]                     g_part[0].partial1_q[20]/SI         port to g_chain[3].u_farrow                --            127.2          4.8    scan input
2   u_sram.dp_rdata_q[13]/QN       g_part[0].power1_q[6]/SI            g_chain[0].u_delay to g_chain[0].u_farrow  127.1         126.3          7.0    scan hop
3   u_sram.dp_rdata_q[10]/QN       even_pair_q[21]/SI                  g_chain[3].u_delay to u_capture            125.8         128.8          7.7    scan hop
4   scan_in[5]                     g_lag[3].u_lag.partial_re_q[24]/SI  port to u_correlator                       --            129.3          8.2    scan input
5   u_sram.dp_rdata_q[27]/QN       step_fb0_q[11]/SI                   u_capture to u_correlator                  126.9         126.5          8.3    scan hop
6   ahb_hwdata[8]                  xfer_wdata_q[8]/D                   port to u_reg_bridge                       --            41.9           8.3    functional
7   u_sram.dp_rdata_q[6]/QN        tx_word_q[5]/SI                     u_capture to u_correlator                  127.0         126.8          8.4    scan hop
8   u_sram.dp_rdata_q[60]/QN       step_fb1_q[12]/SI                   u_capture to u_correlator                  127.0         126.5          8.4    scan hop
9   u_sram.dp_rdata_q[8]/QN        tx_word_q[8]/SI                     u_capture to u_correlator                  127.4         126.9          8.5    scan hop
10  u_sram.g_stash.stash_q[47]/QN  step_fb1_q[4]/SI                    u_capture to u_correlator                  127.1         126.9          8.5    scan hop
==  =============================  ==================================  =========================================  ============  =============  =====  ==========

Of the ten, 7 are scan hops, 2 scan inputs and 1 functional. On the scan hops the mean launch and capture clocks arrive
within 3.0 ps of each other. In all of them the two registers do not share a clock gate, so the early and late derates
of the clock branches they do not share count against hold. The worst functional endpoint, xfer_wdata_q[8]/D in
u_reg_bridge from ahb_hwdata[8], is rank 6 at 8.3 ps.

The two modes give the same ten endpoints and slacks, because hold does not depend on the period and the SI pins keep
their hold check whatever scan_en holds. The worst path of the run's func report, scan_in[9] to
g_chain[3].u_farrow.g_part[0].partial1_q[20] at 4.8 ps, passes 2 cells (BUFx4_ASAP7_75t_L, BUFx2_ASAP7_75t_L).

4 Clock Trees
=============

The insertion delay is the mean of the early and late arrival of the rising edge at each clock pin, as the sign-off run
measures it, and the spread is the largest less the smallest. The following table gives it for the registers and for the
SRAM clock pins.

=====  ======  ===============  =====  =====  =====  =====  ======
Clock  Corner  Sinks            Count  Min    Mean   Max    Spread
=====  ======  ===============  =====  =====  =====  =====  ======
clk    SS      registers        13771  209.0  217.7  231.7  22.6
clk    SS      SRAM clock pins  11     171.9  179.6  191.7  19.8
clk    FF      registers        13771  122.1  129.7  141.0  18.9
clk    FF      SRAM clock pins  11     103.3  110.8  120.3  17.0
hclk   SS      registers        107    71.4   73.7   76.4   5.0
hclk   FF      registers        107    39.9   42.1   44.0   4.1
=====  ======  ===============  =====  =====  =====  =====  ======

The tree cells and the clock gates of each clock follow. Fanout counts the registers under each gate down to the next
gate.

=====  =======  =========  ===========  ===========  ===============  =================  =======================
Clock  Buffers  Inverters  Other cells  Clock gates  Gated registers  Ungated registers  Fanout min / mean / max
=====  =======  =========  ===========  ===========  ===============  =================  =======================
clk    1217     0          0            295          12542            1229               5 / 42.5 / 68
hclk   6        0          0            0            0                107                --
=====  =======  =========  ===========  ===========  ===============  =================  =======================

The trees are built of BUFx12_ASAP7_75t_L and BUFx12f_ASAP7_75t_L, and the clock gates are ICGx1_ASAP7_75t_L. At SS the
SRAM clock pins arrive 38 ps ahead of the mean register of clk, where the specification (section 8) plans about 50 ps to
meet the macros' input hold without delay chains. No clock net drives anything but tree cells and clock pins.

5 Power
=======

The following table gives the power of the run by group, in mode func at corner TT with the extracted parasitics.

====================================  ==========  =========
Group                                 Power (mW)  Share (%)
====================================  ==========  =========
Clock tree (buffers and clock gates)  12.61       10.0
Registers                             19.69       15.6
SRAMs (11)                            78.36       62.1
Combinational logic                   15.45       12.2
Total                                 126.12      100.0
====================================  ==========  =========

The SRAM figure holds 45.36 mW from the macros' Liberty views and 33.00 mW that the sign-off configuration states for
them (3.0 mW each), so it is an estimate. Apart from that stated part, 74.89 mW is internal, 16.55 mW switching and 1.68
mW leakage.

The activity comes from the bench's test workload, simulated without cell delays, so glitches are left out. It ran
19,986 ns with clk at 0.678 ns (29,477 cycles of clk and 7,993 cycles of hclk) and used 2,521 nJ. 386,172 of 386,172
cell pins (100.0%) carry activity set from that run, and 0 were left to the timer's default.

6 Not Covered
=============

The hold paths were not timed again, and their endpoints, slacks and kinds are the run's own. Only the clock arrivals
beside them come from the own session at FF. The SRAM views are typical only, so every path and arrival at an SRAM pin
and the SRAM power are estimates. The run extracts one set of parasitics for all corners, so SS and FF differ in the
cells alone. Skew is given as the spread over all registers of a clock, not between launching and capturing pairs.
