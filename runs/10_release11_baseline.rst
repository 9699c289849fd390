..
   ==========================================================================
   10_release11_baseline.rst        Power and area baseline of release 1.0
   ==========================================================================

####################################################
Run 17: Power, Leakage and Cell Kinds of Release 1.0
####################################################

1 Run
=====

Run 17 is the sign-off of commit 1e844fd on this machine, which rebuilds release 1.0. The flow gave a final DEF with
the SHA-256 e158921b0908, the same as the layout that runs 09 and 12 judged, and the sign-off command passed 31 checks
(not applicable: frozen, antenna, levels). Its power check gives these lines.

.. code-block:: text

   annotated   100 % (at least 95), of 386172 pins
   total       126.1 mW on the run test=workload, mode func, corner TT
   period/clk  the workload test=workload runs clk at 0.678 ns, and the mode func signs it off at 0.678 ns

The record below was written by ``make power-record SIGNOFF_DIR=build/so/r17_base RECORD_DIR=build/power-record
RECORD_RUN='run 17'`` on that build (scripts/power_record.py and scripts/power_record.tcl). It reads the final DEF in
one OpenROAD session at TT and one at SS, with the run's extracted parasitics, the Liberty files of the run's power
session at each corner, the port loads of that session and the activity of the workload (19,986 ns, all 386,172 cell
pins annotated). Every figure that the run's report.json also gives agrees with it: power, its internal, switching and
leakage parts, the clock, sequential, combinational and macro groups, and the standard-cell area. Instance by instance
the TT power equals the run's power table to better than 0.001 nW, and every instance falls in the run's own group. The
figures are kept in runs/10_release11_baseline.json for the comparison with release 1.1.

2 Release 1.0 Baseline
======================

The following table gives the routed cells of run 17 by kind. Power is the total at TT in mode func, and leakage is
given at TT and SS. The SRAMs have a typical view only, which stands in at SS, and 33.00 mW of their power is what the
sign-off configuration states for them (3.0 mW each), so every SRAM figure is an estimate.

=========================  =======  ==========  ==========  ===============  ===============
Kind                       Cells    Area (um2)  Power (mW)  Leakage TT (uW)  Leakage SS (uW)
=========================  =======  ==========  ==========  ===============  ===============
Logic                      72,918   8,309.2     13.25       182.7            1,335.8
Registers                  13,878   5,083.4     19.69       55.4             445.1
Clock gates                295      77.4        0.73        0.8              7.5
Clock buffers              1,223    306.0       11.88       6.3              67.6
Hold buffers on scan hops  6,423    515.5       0.50        8.0              72.0
Hold buffers elsewhere     1,922    159.0       0.44        2.1              21.5
Repair and port buffers    3,645    267.6       1.25        7.3              63.4
Standard cells             100,304  14,718.1    47.75       262.5            2,012.9
SRAMs                      11       7,022.4     78.36       1,417.9          1,417.9
Taps                       4,582    133.6       0.00        0.0              0.0
Fill                       43,821   905.8       0.00        0.0              0.0
Decap                      43,210   7,514.8     0.00        0.0              0.0
Block                      191,928  30,294.7    126.12      1,680.4          3,430.8
=========================  =======  ==========  ==========  ===============  ===============

Clock buffers and clock gates are the cells met on the way from a clock port to the register and SRAM clock pins. The
hold buffers are the router's hold<N> instances, on a scan hop when a scan flip-flop's QN lies behind them and only SI
pins beyond, as in runs/07_scan_hold_buffers.rst. Repair and port buffers are the other buffers and inverters that the
synthesized netlist lacks. Logic holds the 102 tie cells that the flow adds.

The SLVT share of the standard cells is 13.29%, by the rule of scripts/slvt_share.py. The next table splits the
standard cells by threshold voltage.

====  ======  ==========  ===============  =========  ===============
Vt    Cells   Area (um2)  Leakage TT (uW)  Share (%)  Leakage SS (uW)
====  ======  ==========  ===============  =========  ===============
LVT   86,977  12,921.7    115.5            44.0       1,118.9
SLVT  13,327  1,796.5     146.9            56.0       894.0
====  ======  ==========  ===============  =========  ===============

The power of run 17 by the sign-off's groups is given below, at TT in mode func.

=======================================  ==========  =========
Group                                    Power (mW)  Share (%)
=======================================  ==========  =========
Clock tree (buffers and clock gates)     12.61       10.0
Registers                                19.69       15.6
Combinational cells                      15.45       12.2
SRAMs (11)                               78.36       62.1
Block                                    126.12      100.0
=======================================  ==========  =========

The next table gives the power by top-level unit. Registers and SRAMs carry their unit in their names. Synthesis leaves
the logic unnamed, so each of its 72,816 cells takes the unit that most of its net neighbours belong to (14,143 of
14,286 named cells have neighbours of their own unit). The cells that the flow added at the top stand in rows of their
own.

=======================  ======  ======  ==========  ==========  ==========  ===============  ===============
Unit                     Copies  Cells   Area (um2)  Power (mW)  SRAMs (mW)  Leakage TT (uW)  Leakage SS (uW)
=======================  ======  ======  ==========  ==========  ==========  ===============  ===============
g_layer[*].u_layer_buf   4       3,078   3,323.0     30.43       28.50       519.5            551.3
g_chain[*].u_delay       4       1,660   1,630.7     29.42       28.56       520.4            549.3
u_precoder               1       16,709  3,982.8     20.66       7.10        165.5            408.7
Clock tree buffers       --      1,223   306.0       11.88       --          6.3              67.6
u_cal_seq                1       2,125   1,057.8     8.17        7.10        132.2            159.4
g_chain[*].u_farrow      4       31,513  4,589.7     7.97        --          96.6             684.2
u_capture                1       1,237   914.9       7.65        7.11        130.6            144.7
u_correlator             1       26,237  4,313.4     5.80        --          84.2             642.5
Repair and port buffers  --      3,645   267.6       1.25        --          7.3              63.4
Hold buffers             --      8,345   674.5       0.94        --          10.1             93.6
u_probe                  1       1,642   215.2       0.70        --          2.7              22.9
u_regs                   1       1,198   208.6       0.62        --          2.1              18.7
u_layer_reader           1       976     133.6       0.32        --          1.6              13.7
u_reg_bridge             1       507     86.1        0.22        --          0.8              7.2
u_hold                   1       32      5.4         0.04        --          0.2              1.3
u_ahb_slave              1       166     28.1        0.03        --          0.2              1.9
u_clk_rst                1       6       1.1         0.01        --          0.0              0.2
u_hclk_rst               1       14      1.6         0.00        --          0.0              0.2
top level                --      2       0.5         0.00        --          0.0              0.2
=======================  ======  ======  ==========  ==========  ==========  ===============  ===============

The clock tree of clk has 1,217 buffers (all BUFx12_ASAP7_75t_L or BUFx12f_ASAP7_75t_L, 513 and 710 of the 1,223 on both
clocks) and 295 clock gates, and drives 13,771 registers and 11 SRAM clock pins. hclk has 6 buffers for 107 registers.
The buffers take 11.88 mW, of which 5.83 mW is internal and 6.04 mW the switching of the clock nets they drive, and
the gates 0.73 mW. The next table gives the insertion delay at the registers as the sign-off run measures it (the mean
of the early and late arrival) and its spread, the largest less the smallest, in ps.

=====  ======  =====  =====  =====  ======
Clock  Corner  Min    Mean   Max    Spread
=====  ======  =====  =====  =====  ======
clk    SS      209.0  217.7  231.7  22.6
clk    TT      152.8  160.7  172.1  19.3
clk    FF      122.1  129.7  141.0  18.9
hclk   SS      71.4   73.7   76.4   5.0
hclk   TT      50.9   53.0   55.2   4.3
hclk   FF      39.9   42.1   44.0   4.1
=====  ======  =====  =====  =====  ======

3 Findings
==========

The SRAMs take 78.36 mW (62.1%) of the block's 126.12 mW and 1,417.9 uW (84.4%) of its 1,680.4 uW of leakage at TT.
Their places and the RTL stay as released, so release 1.1 can act only on the standard cells, which take 47.75 mW,
14,718.1 um2 and 262.5 uW of leakage at TT. At SS their leakage is 2,012.9 uW, 7.7 times the TT figure.

The clock tree is the largest share within reach. With 12.61 mW it is 26.4% of the standard cells' power, and its
1,217 buffers on clk are all of drive 12, about 11.3 sinks each, on 306.0 um2 (2.1% of the standard-cell area). Half of
the buffers' 11.88 mW is the switching of the clock nets, so fewer and smaller buffers on shorter nets are what a
designed tree can save. The registers' own 19.69 mW follows the register count and the clock gating of the RTL, and
is out of reach.

Leakage at TT is set by the SLVT cells. They are 13.29% of the standard cells and 12.2% of their area but leak 146.9 uW,
56.0% of the standard cells' 262.5 uW. An SLVT cell leaks 11.0 nW on average at TT against 1.33 nW for an LVT cell (67.1
against 12.9 nW at SS). These are averages over different cell mixes, not the gain of a swap, but a swap to LVT where
slack allows is the largest leakage lever. FAx1_ASAP7_75t_SL alone, 2,544 cells, leaks 28.75 uW, 11.0% of the standard
cells at TT. The worst setup slack of run 17 is 37.5 ps at SS, so the swap must be made by slack, path by path.

The 6,423 hold buffers on the scan hops take 515.5 um2 (3.50% of the standard-cell area), 0.50 mW at the workload and
8.0 uW of leakage at TT (72.0 uW at SS), 3.0% and 3.6% of the standard cells' leakage.
runs/07_scan_hold_buffers.rst traces them to hops between flip-flops under different clock gates, and estimates that a
stitch order by clock gate would remove most of them. The other 1,922 hold buffers take 159.0 um2 and 0.44 mW.

Downsizing offers little area. Apart from the clock buffers, 8,817 standard cells (3,574 logic, 1,141 registers, 1,620
hop and 656 other hold buffers, 1,826 repair and port buffers) are larger than the smallest master of their function
and Vt that the flow may place. The smallest masters would take 226.2 um2 less, 1.5% of the standard-cell area, and
these cells leak 38.3 uW at TT in all. Drives of 1 and 2 hold 94,991 of the 100,304 standard cells.

4 Comparison with Release 1.1
=============================

The same target, run on the sign-off folder of release 1.1 with ``POWER_BASELINE=runs/10_release11_baseline.json
POWER_NAMES="'Release 1.0' 'Release 1.1'"``, adds a section that sets 25 figures of the two records side by side:
cell counts and area, hold buffers by kind, clock buffers, insertion delay and spread, the SLVT share and leakage,
cells above their smallest master, leakage at TT and SS, and power by group. The figures of every table above are in
the JSON.

5 Not Checked
=============

No change was made, so every recovery above is an estimate from the release 1.0 layout. The SRAM power and all SS
figures that include the SRAMs rest on their typical view and stated power. Power was read at TT alone, as the sign-off
run gives it, and leakage at SS from the same activity. The activity comes from a run without cell delays, so glitch
power is left out. The units of the 72,816 unnamed logic cells are inferred from their neighbours, not traced. The
comparison section was run once with this record as its own baseline, not yet against release 1.1. The self-test
(``make power-record-selftest``) was seen to refuse a baseline that lacks a figure, and the script was seen to stop on
a sign-off folder without power/instances.tsv and on a session table without its end line.
