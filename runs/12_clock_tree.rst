..
   ==========================================================================
   12_clock_tree.rst                Clock tree built from the register groups
   ==========================================================================

#####################################################
Runs 19 and 20: clock tree from the register groups
#####################################################

1 Cause
=======

The release 1.0 tree of ``clk`` was built from BUFx12 and BUFx12f alone, with the leaves aimed at the libraries' own
slew of 32.3 ps at SS. It had 1,223 buffers for 13,771 register sinks and 11 SRAM clock pins, and the clock network
took 12.61 mW of the block's 126.1 mW in the sign-off power run of run 17. The sign-off's instance table of that run
splits it as follows.

=============  ======  =============  ==============  ==========
Cell           Count   Internal (mW)  Switching (mW)  Total (mW)
=============  ======  =============  ==============  ==========
BUFx12f        710     3.975          4.428           8.407
BUFx12         513     1.857          1.614           3.474
ICGx1          295     0.420          0.312           0.732
=============  ======  =============  ==============  ==========

Three causes stood out. BUFx12f has twice the input pin of BUFx12 (2.44 fF against 1.25 fF) for about the same
drive, and it took two thirds of the clock power. The slew aim was far inside the sign-off limit of 60 ps at TT,
where the tree read 23.5 ps, so the leaves drove 14 registers on average. The clock gates stood where placement had
pulled them towards their enable logic, a median 14.5 um and up to 79.9 um (``u_capture.u_cg_pin``) from the mean
place of their registers, so each gated branch began with a long wire.

2 Fix
=====

``flow/cts.tcl`` now moves each clock gate to the mean place of the registers that it clocks and legalizes, before
the tree is built. The tree is then built from BUFx4, BUFx8 and BUFx12 with a BUFx12 root (``set_cts_config``), and
the tree builder sizes each cell by its load. The leaves aim at 62 ps of slew at SS (``CTS_ARGS``, see tools/), which
the release tree's ratio of TT to SS slew (23.5 to 32.3 ps) puts at about 45 ps at TT. The skew limit of 30 ps, the
SRAM clock hook of ``flow/post_cts.tcl`` and its aim of 50 ps ahead of the registers stay as they were.

3 Trials at the clock-tree stage
================================

Run 19 built the tree stage (``make cts NUM_CORES=3 CTS_ARGS=...``) from the placement of release 1.0 with each
setting in the table below, in four batches of four, in build folders of their own. Each tree was judged by a power
estimate of the clock group on the stage's database: a session at TT with placement parasitics, the clock wires on M5
and an activity of 0.1 on every input. The estimate reads 10.2 mW for the release tree, against 12.61 mW at
sign-off, so it serves to rank the trials and not as a figure of the block. The buffer count includes the 11 SRAM
clock buffers.

=====  ======  ===================  ======  =========  ======================  =======  ========  ========
Trial  Gates   Cells                Root    Slew aim   Other                   Buffers  Estimate  WNS
       moved                                (ps, SS)                                    (mW)      (ps)
=====  ======  ===================  ======  =========  ======================  =======  ========  ========
19a    no      x12 x12f             x12f    32.3       release 1.0             1,223    10.20     +15.3
19b    no      x12 x12f             x12f    45                                 987      9.41      --
19c    no      x4 x6f x8 x12 x12f   x12f    32.3                               1,564    9.48      --
19d    no      x4 x6f x8 x12 x12f   x12f    45         leaves x8, 24 sinks     1,946    10.70     --
19e    no      x4 x6f x8 x12 x12f   x12f    45         leaves x6f, 32 sinks    1,724    9.89      --
19f    no      x12                  x12     55                                 931      9.31      --
19g    no      x12 x12f             x12f    55         cluster 40 um           1,451    11.40     --
19h    no      x8 x12               x12f    50         leaves x12, 48 sinks    976      9.22      --
19i    yes     x12                  x12     55                                 818      8.62      +23.0
19j    yes     x12                  x12     62                                 634      7.78      +22.7
19k    yes     x16f x24             x24     55                                 624      10.20     +25.4
19l    yes     x12                  x12     55         skew limit 20 ps        797      8.68      +18.8
19m    yes     x8 x12               x12     55         cluster 50 um           952      8.61      +18.1
19n    yes     x12                  x12     70                                 541      7.47      +9.2
19o    yes     x8 x12               x16f    62                                 560      7.71      +27.3
19p    yes     x12                  x16f    62                                 550      7.89      +25.2
19q    no      x12                  x12     62                                 674      8.01      +21.7
19r    yes     x4 x8 x12            x12     62                                 731      7.58      +25.4
=====  ======  ===================  ======  =========  ======================  =======  ========  ========

WNS is the setup slack at SS of the stage's own report after repair, where it was read. Smaller leaf cells chosen by
the tool (19c) or forced on the leaves (19d, 19e) added buffers and saved little, and larger cells (19k) cost as much
as the release tree. The slew aim moved the estimate most, and moving the gates saved a further 3% (19q against
19j). An aim of 70 ps gave its setup slack away, and one of 66 ps (not in the table) left a register at 90.8 ps of
slew. Trial 19r was kept: the tree builder then puts BUFx4 on small leaves (11 sinks on average), BUFx8 on middle
ones (17) and BUFx12 on full clusters (42) and on the trunk.

4 Sign-off figures
==================

Run 20 took trial 19r through routing (``make gds NUM_CORES=6`` at commit 9ac382f, with the scan chains still in the
placement order) and judged it with ``signoff run signoff/carillon.toml --only power,clocks,slack,electrical``. All
four checks passed. The following table compares it with run 17, the sign-off of release 1.0.

=================================================  ===============  ===============
Figure (sign-off)                                  Run 17 (1.0)     Run 20 (tree)
=================================================  ===============  ===============
Clock buffers (count)                              1,223            720
Clock network power at the workload (mW)           12.61            8.75
Block power at the workload (mW)                   126.12           122.44
Sequential power (mW)                              19.69            20.07
Mean clock arrival at the registers, SS (ps)       217.7            265.4
Clock skew (ps)                                    22.6             28.0
Port-register skew, SS (ps, limit 33.9)            10.7             9.4
Clock-pin slew at TT (ps, limit 60)                23.5             44.0
Setup slack, SS (ps)                               +37.5            +37.0
Hold slack, FF (ps)                                +4.8             +6.6
=================================================  ===============  ===============

The clock network power fell by 30.7%. Its cells split as BUFx12 336 (5.31 mW), BUFx4 267 (1.27 mW), BUFx8 117
(1.28 mW), the 11 SRAM clock buffers (0.31 mW) and the clock gates (0.57 mW). The slower edges cost the registers
0.38 mW of internal power, which the sequential group carries. The insertion delay grew by 48 ps at SS, because the
smaller cells are slower and the gates sit deeper in the tree, and the chip must balance its own tree to the new
figure (doc/interface.rst, section 5.2).

5 Not checked here
==================

The estimate of section 3 was not compared with the sign-off for any trial but 19a and 19r. Run 20 ran only four
sign-off checks, and its IR drop, DRC and LVS were left to the sign-off of the release layout, which also carries the
new scan order and the leakage stage. The setup slack of the ten worst paths was not broken down by launch and capture
clock for this run.
