..
   ==========================================================================
   14_release11_power.rst           Power and cell kinds of release 1.1
   ==========================================================================
   Written by scripts/power_record.py (make power-record) from a sign-off run's folder.

##########################################
Carillon-ULP Power, Leakage and Cell Kinds
##########################################

1 Source
========

Run 22 judged the layout in build/carillon/final.def (SHA-256 bc0a0b3ca863, verdict PASS). The cells of that DEF were
read in OpenROAD sessions of their own at TT and at SS (scripts/power_record.tcl), each with the run's extracted
parasitics and Liberty files of the corner, the port loads of its power session and the activity of its workload
(workload, 19,986 ns with clk at 0.678 ns). 373,708 of 373,708 cell pins carry activity from that run. Power is at TT,
as the run gives it, and leakage also at SS. The SRAMs have one typical view, which stands in at SS, and the run adds
33.00 mW that its configuration states for them, so every SRAM figure is an estimate.

2 Cells by Kind
===============

The following table gives the routed cells by kind. Clock buffers and clock gates are those met on the way from a clock
port to the register and SRAM clock pins. Hold buffers are the router's hold<N> instances, on a scan hop when a scan
flip-flop's QN lies behind them and only SI pins beyond. Repair and port buffers are the other buffers and inverters
that the synthesized netlist lacks. Power is the total at TT, leakage is given at TT and SS.

=========================  =======  ==========  ==========  ===============  ===============
Kind                       Cells    Area (um2)  Power (mW)  Leakage TT (uW)  Leakage SS (uW)
=========================  =======  ==========  ==========  ===============  ===============
Logic                      72,899   8,314.7     12.86       100.5            866.8
Registers                  13,878   5,105.6     20.12       48.3             408.7
Clock gates                295      77.4        0.57        0.8              7.5
Clock buffers              731      129.0       8.17        2.4              25.5
Hold buffers on scan hops  326      25.6        0.03        0.4              3.4
Hold buffers elsewhere     2,252    186.7       0.44        2.5              25.8
Repair and port buffers    3,661    269.0       1.25        4.7              48.4
Standard cells             94,042   14,108.0    43.44       159.4            1,386.1
SRAMs                      11       7,022.4     78.36       1,417.9          1,417.9
Taps                       4,582    133.6       0.00        0.0              0.0
Fill                       44,086   903.3       0.00        0.0              0.0
Decap                      45,505   8,127.3     0.00        0.0              0.0
Block                      188,226  30,294.7    121.80      1,577.3          2,804.0
=========================  =======  ==========  ==========  ===============  ===============

The SLVT share of the standard cells, by the rule of scripts/slvt_share.py, is 3.68%. The next table splits the standard
cells by threshold voltage.

====  ======  ==========  ===============  =========  ===============
Vt    Cells   Area (um2)  Leakage TT (uW)  Share (%)  Leakage SS (uW)
====  ======  ==========  ===============  =========  ===============
LVT   90,584  13,604.0    115.9            72.7       1,122.1
SLVT  3,458   504.0       43.6             27.3       264.1
====  ======  ==========  ===============  =========  ===============

The next table splits them by drive strength, the number after x in the master's name.

=====  ======  ==========  ==========  ===============  ===============
Drive  Cells   Area (um2)  Power (mW)  Leakage TT (uW)  Leakage SS (uW)
=====  ======  ==========  ==========  ===============  ===============
x1     61,084  9,714.5     24.28       87.5             777.4
x2     29,052  3,773.8     8.63        54.5             465.7
x3     847     105.4       0.66        1.6              14.8
x4     1,990   327.4       2.74        11.2             81.3
x5     168     18.8        0.07        0.5              4.7
x6     258     36.5        0.13        1.3              11.2
x8     243     39.5        1.30        0.9              10.0
x10    14      2.9         0.00        0.1              0.9
x11    32      6.1         0.00        0.2              2.4
x12    350     82.1        5.63        1.6              17.4
x13    2       0.4         0.00        0.0              0.1
x16    2       0.6         0.00        0.0              0.2
=====  ======  ==========  ==========  ===============  ===============

Apart from the clock buffers, 7,584 standard cells (3,524 logic, 1,416 registers, 62 hold buffers on scan hops, 773 hold
buffers elsewhere, 1,809 repair and port buffers) are larger than the smallest master of their function and Vt that the
flow may place. They take 1,262.3 um2, 5.26 mW and 26.8 uW of leakage at TT (213.0 uW at SS), and the smallest masters
would take 212.7 um2 less.

The masters with the most leakage at TT follow.

===================  ======  ===============  ===============
Master               Cells   Leakage TT (uW)  Leakage SS (uW)
===================  ======  ===============  ===============
SDFHx1_ASAP7_75t_L   12,377  33.63            308.60
FAx1_ASAP7_75t_L     6,363   7.14             72.14
SDFHx4_ASAP7_75t_SL  102     6.14             34.82
XOR2x2_ASAP7_75t_L   3,913   5.82             56.68
INVx1_ASAP7_75t_L    15,280  5.65             56.78
AO32x1_ASAP7_75t_L   5,358   4.40             43.24
MAJx2_ASAP7_75t_SL   328     4.37             27.00
AND2x2_ASAP7_75t_L   3,952   4.28             44.93
FAx1_ASAP7_75t_SL    412     4.28             26.43
OA222x2_ASAP7_75t_L  2,647   4.05             40.06
===================  ======  ===============  ===============

3 Power at TT
=============

The following table gives the power by the sign-off run's groups, beside the run's own figures.

======================  =========  =========  ==========  ======
Figure                  Record     Sign-off   Difference  Agrees
======================  =========  =========  ==========  ======
power_mw                121.802    121.802    +0.0000     yes
internal_power_mw       71.589     71.589     +0.0000     yes
switching_power_mw      15.635     15.635     +0.0000     yes
leakage_power_mw        1.577      1.577      -0.0000     yes
clock_power_mw          8.746      8.746      +0.0000     yes
sequential_power_mw     20.116     20.116     -0.0000     yes
combinational_power_mw  14.577     14.577     +0.0000     yes
macro_power_mw          78.362     78.362     +0.0000     yes
cell_area_um2           14108.002  14108.002  +0.0000     yes
======================  =========  =========  ==========  ======

Instance by instance the total power of the TT session differs from the run's power table by 3.752 nW at most. Every
instance falls in the run's own group. Of the 121.80 mW, 71.59 mW is internal, 15.64 mW switching, 1.58 mW leakage and
33.00 mW stated for the SRAMs.

The next table gives the power by top-level unit. Registers and SRAMs carry their unit in their names. Synthesis leaves
the logic unnamed, so each of its 72,104 cells takes the unit that most of its net neighbours belong to, as in
scripts/placement_picture.py (14,623 of 14,979 named cells have neighbours of their own unit). Cells that the flow added
at the top stand in rows of their own.

=======================  ======  ======  ==========  ==========  =========  ==========  ===============  ===============
Unit                     Copies  Cells   Area (um2)  Power (mW)  Share (%)  SRAMs (mW)  Leakage TT (uW)  Leakage SS (uW)
=======================  ======  ======  ==========  ==========  =========  ==========  ===============  ===============
g_layer[*].u_layer_buf   4       3,071   3,323.1     30.42       25.0       28.50       519.1            549.1
g_chain[*].u_delay       4       1,474   1,611.4     29.35       24.1       28.56       518.1            535.4
u_precoder               1       12,266  3,471.1     17.97       14.8       7.10        147.9            295.9
Clock tree buffers       --      731     129.0       8.17        6.7        --          2.4              25.5
u_cal_seq                1       2,190   1,063.8     8.17        6.7        7.10        131.9            157.7
u_capture                1       1,256   917.2       7.65        6.3        7.11        130.5            144.6
g_chain[*].u_farrow      4       27,728  4,212.6     7.33        6.0        --          48.0             397.2
u_correlator             1       24,776  4,149.5     5.81        4.8        --          49.1             435.5
top level                --      10,395  1,155.0     3.55        2.9        --          17.6             136.3
Repair and port buffers  --      3,661   269.0       1.25        1.0        --          4.7              48.4
u_regs                   1       1,158   203.6       0.61        0.5        --          1.6              15.8
u_probe                  1       1,118   164.8       0.48        0.4        --          1.5              14.5
Hold buffers             --      2,578   212.3       0.47        0.4        --          2.9              29.2
u_layer_reader           1       940     130.5       0.31        0.3        --          1.2              10.9
u_reg_bridge             1       506     82.9        0.20        0.2        --          0.6              5.9
u_hold                   1       25      4.7         0.04        0.0        --          0.0              0.3
u_ahb_slave              1       172     28.4        0.03        0.0        --          0.2              1.9
u_clk_rst                1       5       1.0         0.01        0.0        --          0.0              0.1
u_hclk_rst               1       3       0.7         0.00        0.0        --          0.0              0.1
=======================  ======  ======  ==========  ==========  =========  ==========  ===============  ===============

4 Clock Tree
============

The following table gives the clock tree's power at TT. The switching power of a cell is that of the net it drives, so
the buffers' row holds the clock nets below the root buffer.

=============  =====  =============  ==============  ============  ==========
Cells          Count  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============  =====  =============  ==============  ============  ==========
Clock buffers  731    2.742          5.430           0.002         8.174
Clock gates    295    0.390          0.182           0.001         0.572
=============  =====  =============  ==============  ============  ==========

The clock buffers are 336 BUFx12_ASAP7_75t_L and 11 BUFx12f_ASAP7_75t_L and 267 BUFx4_ASAP7_75t_L and 117
BUFx8_ASAP7_75t_L, 726 on clk to 13,771 registers and 11 SRAM clock pins and 5 on hclk to 107 registers. The run times
as many register sinks. The next table gives the insertion delay at the registers as the run measures it, the mean of
the early and late arrival, and its spread, the largest less the smallest, in ps.

=====  ======  =====  =====  =====  ======
Clock  Corner  Min    Mean   Max    Spread
=====  ======  =====  =====  =====  ======
clk    SS      247.7  265.4  275.5  27.9
clk    TT      178.1  193.0  201.3  23.2
clk    FF      138.6  152.2  160.9  22.3
hclk   SS      85.7   88.4   91.2   5.4
hclk   TT      61.4   63.2   65.6   4.1
hclk   FF      48.1   49.7   51.9   3.7
=====  ======  =====  =====  =====  ======

5 Comparison
============

The following table sets the figures of this record against those of run 17 (runs/10_release11_baseline.json).

==========================================  ===========  ===========  ======  ==========
Figure                                      Release 1.0  Release 1.1  Change  Change (%)
==========================================  ===========  ===========  ======  ==========
Standard cells                              100,304      94,042       -6,262  -6.2
Standard-cell area (um2)                    14,718.1     14,108.0     -610.1  -4.1
Hold buffers on scan hops                   6,423        326          -6,097  -94.9
Hold buffers elsewhere                      1,922        2,252        +330    +17.2
Hold buffers on scan hops, area (um2)       515.5        25.6         -489.9  -95.0
Hold buffers on scan hops, leakage TT (uW)  7.98         0.37         -7.61   -95.3
Clock buffers                               1,223        731          -492    -40.2
Clock buffers of clk                        1,217        726          -491    -40.3
Insertion delay of clk at SS (ps)           217.7        265.4        +47.7   +21.9
Spread of clk at SS (ps)                    22.6         27.9         +5.3    +23.2
Repair and port buffers                     3,645        3,661        +16     +0.4
SLVT share (%)                              13.29        3.68         -9.61   -72.3
Cells above the smallest master             8,817        7,584        -1,233  -14.0
Area above the smallest masters (um2)       226.2        212.7        -13.5   -6.0
Standard-cell leakage TT (uW)               262.5        159.4        -103.0  -39.3
Standard-cell leakage SS (uW)               2,012.9      1,386.1      -626.8  -31.1
SLVT leakage TT (uW)                        146.9        43.6         -103.3  -70.3
SRAM leakage TT (uW)                        1,417.9      1,417.9      +0.0    +0.0
Block leakage TT (uW)                       1,680.4      1,577.3      -103.0  -6.1
Block leakage SS (uW)                       3,430.8      2,804.0      -626.8  -18.3
Clock tree power (mW)                       12.61        8.75         -3.87   -30.7
Register power (mW)                         19.69        20.12        +0.42   +2.1
Combinational power (mW)                    15.45        14.58        -0.87   -5.6
SRAM power (mW)                             78.36        78.36        -0.00   -0.0
Block power (mW)                            126.12       121.80       -4.31   -3.4
==========================================  ===========  ===========  ======  ==========
