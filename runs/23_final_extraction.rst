..
   ==========================================================================
   23_final_extraction.rst          Final timing report against sign-off
   ==========================================================================

############################################
Final Timing Report Against Sign-off
############################################

1 Readings
==========

Release 1.2's own final report (``build/carillon/eco_timing.rpt``, ``flow/stage_timing.tcl`` on the ECO's database and
its ``6_final.spef``) was compared with ``signoff run signoff/carillon.toml --only slack,clocks`` on the same layout
(final DEF SHA-256 70eb6cce014b), whose parasitics, session scripts and endpoint slacks were copied from that run. No
flow stage and no further sign-off run was made. The table lists the readings, each run on the same database with one
ingredient changed at a time.

=====  ====================================================================  ==========================================
Tag    Reading                                                               Parasitics
=====  ====================================================================  ==========================================
A      ``stage_timing.tcl`` in the router, joint inputs apart (before)       the ECO's ``6_final.spef`` (router)
C      ``stage_timing.tcl`` in the router, joint inputs apart                sign-off's ``parasitics/SS.spef``
F      ``stage_timing.tcl`` in the router, joint inputs together             the ECO's ``6_final.spef``
G      sign-off's session settings in openroad, one corner a session         the ECO's ``6_final.spef``
S      sign-off's session settings in openroad, one corner a session         sign-off's ``parasitics/SS.spef``
D      ``stage_timing.tcl`` in the router, joint inputs apart (after)        ``flow/extract.tcl`` on the final DEF
=====  ====================================================================  ==========================================

Reading S repeats the sign-off command's slack of every one of the 29,149 setup and 29,143 hold endpoints at SS to
within 1e-9 ps, so its paths stand for sign-off's below. The three SPEF files of sign-off (SS, TT and FF) are the same
file, because ASAP7 has one set of extraction rules.

2 How the Two Readings Time
===========================

Both read the committed ``constraints/carillon_func.sdc`` after the parasitics and then propagate every clock, so the
5% cell and net derates, the 10% derate on the three SRAM views, the 20 ps and 8 ps of uncertainty, on-chip variation
with CRPR and the port budgets against the mean clock arrival come from the same lines. The differences are these.

=====================  ===============================================  ===============================================
Item                   Sign-off                                         Stage report
=====================  ===============================================  ===============================================
Timer                  openroad, one corner a session                   router, slow and fast in one session,
                                                                        inputs of a gate timed one at a time
Libraries              RVT, LVT and SLVT of every family; SEQ copies    LVT and SLVT, RVT buffers and inverters; the
                       without the ``when`` of the ICG clock arcs       kit's SEQ files
Checks                 recovery, removal and gating checks enabled      the timer's defaults
Extraction             OpenROAD's ``extract_parasitics`` with the       the router's ``extract_parasitics`` with the same
                       kit's ``rcx_patterns.rules``, cut layers V1 to   rules, in the ORFS final report step
                       V9 at the vias of ``setRC.tcl`` (17.2, 11.8,
                       8.2, 6.3 ohm)
=====================  ===============================================  ===============================================

The following table gives, for each reading, the range of its slack less sign-off's in ps: on the 20 endpoints that
sign-off reads worst at each check, and on all register-to-register endpoints.

=======  ================  ================  ================  ======================
Reading  SS setup, 20      FF hold, 20       SS hold, 20       SS setup, 28,739 regs
=======  ================  ================  ================  ======================
A        -6.88 to -1.02    -0.19 to +0.54    -0.02 to +0.63    -15.71 to +5.92
F        -6.88 to -1.02    -0.19 to +0.54    -0.02 to +0.63    -27.88 to +5.92
G        -6.98 to -1.11    (not read)        +0.02 to +0.63    -15.60 to +5.94
C        -0.08 to +0.08    -0.01 to +0.03    -0.01 to +0.03    -0.25 to +0.28
D        -0.08 to +0.08    -0.01 to +0.03    -0.01 to +0.03    -0.25 to +0.28
=======  ================  ================  ================  ======================

With sign-off's SPEF the stage report follows sign-off on every register path, and sign-off's own reading on the
flow's SPEF misses by as much as the stage report does, so the timers, libraries and settings account for under
0.3 ps and the extraction for all the rest. Timing the inputs of a gate as switching together (F) leaves these 60
endpoints as they are but reads other register paths as far as 27.9 ps below sign-off, against 15.7 ps, which is why
the report keeps joint inputs apart (``READ_AS_SIGNOFF``, tools/README.rst). The flow's own 20 worst setup endpoints read 1.0 to 9.3 ps below
sign-off before (WNS +8.3 against +10.87) and within 0.08 ps after.

3 Cause
=======

The router's extractor, given the same rules file, puts 10.5% more capacitance on the layout than OpenROAD's, and 2% less
resistance. The vias are not the cause: both give a V1 cut about 17.2 ohm. The following table gives the totals of the
two SPEF files over 103,383 nets.

=========================  ===============  ===============
Figure                     Router           OpenROAD
=========================  ===============  ===============
Total capacitance          79.23 pF         71.73 pF
Grounded part              64.27 pF         40.46 pF
Coupling entries           668,386          2,077,910
Total resistance           25.69 Mohm       26.20 Mohm
Net capacitance, median    1.14 times       1
Net capacitance, 90th pct  1.29 times       1
=========================  ===============  ===============

Small nets gain most: 1.34 times below 0.05 fF, 1.19 times from 0.1 to 0.3 fF and 1.04 times above 10 fF. On the worst setup paths this makes the
data path up to 6 ps slower, and brings both clock arrivals 3 to 7.5 ps earlier at SS, the capturing one by 3.5 to
5.4 ps. Its options for coupling reach, context depth and coupling threshold changed nothing, and its older engines
(``set_extraction_version`` e6c046fa, 164eeb49 and 79f63564) still gave 76.26 pF.

4 Fix
=====

The final stage reports now read a SPEF that OpenROAD's ``extract_parasitics`` writes from the routed DEF, with the
kit's ``rcx_patterns.rules`` and each cut layer's resistance taken from the ``set_layer_rc -via`` lines of the
platform's ``setRC.tcl`` (``flow/extract.tcl``). ``extract_final`` in ``tools/flow.mk`` runs it, and the Makefile
calls it ahead of ``final_timing.rpt``, ``leakage_timing.rpt`` and both writers of ``eco_timing.rpt``, into
``6_final_rcx.spef`` beside each ``6_final.spef``. The report names the parasitics that it read below the reference
registers. On the ECO's DEF the new SPEF equals sign-off's line by line, its header aside, and takes 41 s.
``flow/stage_timing.tcl`` needed no other change.

The summary of ``eco_timing.rpt`` before and after:

.. code-block:: text

   before  slow     8.3    0.0   0    25.7   0.0   0
           fast   184.9    0.0   0     9.0   0.0   0
   after   slow    10.9    0.0   0    25.6   0.0   0
           fast   183.1    0.0   0     8.8   0.0   0

Sign-off read +10.87 ps of setup at SS, +25.61 ps of hold at SS and +8.83 ps at FF.

5 Paths Before and After
========================

Each table gives sign-off's slack and its parts in ps (the launching and capturing clock arrivals, the data path from
the launching clock pin, the library check and CRPR as the report adds them), then the stage report's slack less
sign-off's, before (with its launch, data and capture less sign-off's) and after. Before the fix, setup endpoint 11
took another launching register (``g_chain[3].u_delay.u_sram.dp_rdata_q[3]``) than sign-off's ``dp_rdata_q[11]``.
CRPR read 0.3 to 0.8 ps less before and within 0.08 ps after.

The 20 worst setup endpoints at SS:

==  ===============================================  ========  ======  =====  =======  =====  =====  ==============================  =====
#   Endpoint                                         Sign-off  Launch  Data   Capture  Setup  CRPR   Before (launch, data, capture)  After
==  ===============================================  ========  ======  =====  =======  =====  =====  ==============================  =====
1   g_chain[2].u_delay.u_sram.u_macro/wd_in[20]      +10.87    290.1   547.4  231.5    50.0   +8.9   -1.03 (-3.9, -0.5, -5.0)        +0.03
2   g_chain[2].u_delay.u_sram.u_macro/wd_in[22]      +11.96    290.1   546.4  231.5    50.0   +8.9   -3.43 (-3.9, +1.9, -5.0)        +0.02
3   g_chain[2].u_delay.u_sram.u_macro/wd_in[21]      +13.05    290.1   545.3  231.5    50.0   +8.9   -2.75 (-3.9, +1.3, -5.0)        +0.02
4   u_regs.g_clip[5].count_q[4]/D                    +13.95    291.5   617.9  251.4    26.2   +40.2  -5.37 (-4.7, +5.6, -4.2)        +0.03
5   g_chain[2].u_farrow.g_part[1].c2_q[15]/D         +14.29    293.0   585.6  248.8    22.8   +8.9   -1.88 (-6.2, +4.1, -3.8)        -0.03
6   g_chain[2].u_delay.u_sram.u_macro/wd_in[17]      +14.42    290.1   543.9  231.5    50.0   +8.9   -3.85 (-3.9, +2.4, -5.0)        +0.03
7   g_chain[2].u_farrow.g_part[1].c2_q[18]/D         +15.00    284.1   594.2  248.9    22.5   +8.9   -2.80 (-7.5, +6.2, -3.8)        +0.02
8   u_precoder.g_antenna[1].product_ii_high_q[15]/D  +15.04    289.0   592.1  245.9    16.6   +8.9   -4.79 (-3.4, +4.5, -3.5)        -0.05
9   g_chain[2].u_delay.u_sram.u_macro/wd_in[18]      +15.16    290.1   543.1  231.5    50.0   +8.9   -6.88 (-3.9, +5.4, -5.0)        +0.03
10  u_precoder.g_antenna[3].product_iq_low_q[17]/D   +15.21    293.2   604.1  248.9    15.7   +21.4  -3.19 (-5.2, +3.4, -4.5)        +0.02
11  g_chain[3].u_farrow.g_part[0].c2_q[18]/D         +15.38    282.8   592.5  246.6    22.8   +8.9   -1.76 (-10.0, +19.7, -3.8)      +0.08
12  u_correlator.g_lag[8].u_lag.product_iq_q[13]/D   +15.55    291.0   599.0  248.6    22.3   +21.2  -3.82 (-4.8, +4.3, -3.8)        -0.01
13  u_precoder.g_antenna[1].product_ii_high_q[14]/D  +15.57    289.0   585.7  245.8    22.3   +8.9   -5.02 (-3.4, +4.6, -3.5)        -0.06
14  g_chain[1].u_farrow.g_part[1].high2_q[26]/D      +15.64    293.4   598.2  251.4    23.4   +21.2  -3.46 (-6.0, +3.4, -5.4)        -0.02
15  u_correlator.g_lag[8].u_lag.product_iq_q[12]/D   +15.65    291.0   598.7  248.6    22.5   +21.2  -3.90 (-4.8, +4.4, -3.8)        -0.01
16  g_chain[2].u_farrow.g_part[1].c3_q[18]/D         +15.66    284.3   595.4  248.8    20.3   +8.9   -1.97 (-7.5, +5.4, -3.8)        -0.06
17  g_chain[1].u_farrow.g_part[1].c2_q[17]/D         +15.73    291.9   599.6  256.5    22.6   +15.3  -3.32 (-6.2, +5.0, -4.2)        +0.00
18  g_chain[2].u_farrow.g_part[0].c2_q[18]/D         +15.78    284.1   599.7  248.6    22.3   +15.3  -1.89 (-7.5, +4.5, -4.5)        +0.02
19  u_precoder.g_antenna[1].product_iq_low_q[13]/D   +15.84    289.0   589.0  243.7    23.7   +15.8  -5.69 (-3.4, +5.1, -3.5)        -0.07
20  u_precoder.g_antenna[1].product_ii_low_q[17]/D   +15.85    289.6   583.1  245.8    24.0   +8.9   -5.67 (-3.4, +5.2, -3.5)        -0.08
==  ===============================================  ========  ======  =====  =======  =====  =====  ==============================  =====

The 20 worst hold endpoints at FF:

==  ======================================================  ========  ======  ====  =======  ====  =====  ==============================  =====
#   Endpoint                                                Sign-off  Launch  Data  Capture  Hold  CRPR   Before (launch, data, capture)  After
==  ======================================================  ========  ======  ====  =======  ====  =====  ==============================  =====
1   g_chain[0].u_farrow.g_part[1].power2_q[3]/SI            +8.83     138.1   27.8  161.6    7.8   -20.4  +0.14 (-2.8, +0.1, -3.2)        -0.00
2   g_chain[1].u_farrow.g_part[1].sum_q[15]/SI              +9.91     141.5   32.7  164.7    6.8   -15.2  +0.47 (-3.5, +0.4, -4.0)        +0.01
3   g_chain[1].u_farrow.g_part[1].power1_q[12]/SI           +9.95     144.1   26.1  165.7    7.5   -21.0  +0.21 (-3.5, +0.2, -3.8)        +0.01
4   u_ahb_slave.hrdata_q[27]/SI                             +10.01    45.7    30.5  54.3     7.0   -3.2   -0.19 (-0.5, +0.2, -0.1)        -0.00
5   u_precoder.g_weights[0].g_half[0].shadow_part_q[21]/SI  +10.08    140.6   32.1  162.4    7.1   -14.8  +0.15 (-2.5, +0.2, -2.8)        -0.00
6   g_layer[1].u_layer_buf.pend_even_q[7]/SI                +10.09    143.1   30.7  163.7    7.2   -15.1  +0.22 (-3.4, +0.2, -3.7)        +0.03
7   g_chain[1].u_farrow.g_part[1].power3_q[8]/SI            +10.12    145.0   26.8  166.9    7.8   -21.0  +0.45 (-3.5, +0.4, -3.8)        -0.00
8   u_precoder.g_weights[2].g_half[1].active_part_q[14]/SI  +10.21    139.0   33.1  162.7    6.8   -15.6  +0.54 (-2.5, +0.3, -3.0)        +0.01
9   u_precoder.u_matrix.dp_rdata_q[19]/SI                   +10.28    143.9   30.0  164.9    6.5   -15.8  +0.14 (-2.8, +0.3, -3.0)        -0.00
10  g_chain[2].u_farrow.g_part[1].power2_q[8]/SI            +10.41    142.9   27.4  165.4    7.8   -21.3  +0.25 (-2.8, +0.2, -3.1)        -0.00
11  g_chain[2].u_farrow.g_part[0].power2_q[8]/SI            +10.44    141.4   27.2  161.8    7.8   -19.5  +0.04 (-3.4, +0.0, -3.7)        -0.01
12  u_precoder.u_matrix.dp_rdata_q[38]/SI                   +10.45    143.9   30.0  164.9    6.4   -15.8  +0.20 (-2.7, +0.3, -3.0)        -0.01
13  g_chain[0].u_farrow.g_part[1].power1_q[9]/SI            +10.48    140.3   27.3  161.7    7.8   -20.4  +0.16 (-2.8, +0.1, -3.2)        -0.00
14  g_chain[2].u_farrow.g_part[1].power2_q[1]/SI            +10.51    142.9   27.3  165.1    7.8   -21.3  +0.25 (-2.7, +0.2, -3.1)        -0.00
15  u_correlator.tx_feed_q[5]/SI                            +10.54    142.0   29.5  164.0    6.6   -17.6  +0.49 (-3.3, +0.6, -3.6)        +0.01
16  g_chain[0].u_farrow.g_part[1].power1_q[8]/SI            +10.61    140.4   27.4  161.7    7.8   -20.4  +0.31 (-2.8, +0.3, -3.2)        -0.00
17  g_chain[2].u_farrow.g_part[1].power3_q[0]/SI            +10.65    143.6   27.2  166.1    7.3   -21.3  +0.05 (-2.8, +0.0, -3.1)        +0.01
18  g_chain[2].u_farrow.g_part[1].x1_q[6]/SI                +10.65    145.5   23.8  167.4    4.4   -21.1  +0.07 (-3.6, +0.0, -4.0)        -0.00
19  g_chain[2].u_farrow.g_part[1].power2_q[2]/SI            +10.66    142.9   27.3  165.0    7.8   -21.3  +0.10 (-2.7, +0.1, -3.1)        -0.00
20  u_precoder.g_current[0].current_q[3]/SI                 +10.66    143.7   27.2  164.5    8.3   -20.5  +0.15 (-2.6, +0.2, -2.9)        -0.01
==  ======================================================  ========  ======  ====  =======  ====  =====  ==============================  =====

The 20 worst hold endpoints at SS:

==  ===========================================================  ========  ======  ====  =======  ====  =====  ==============================  =====
#   Endpoint                                                     Sign-off  Launch  Data  Capture  Hold  CRPR   Before (launch, data, capture)  After
==  ===========================================================  ========  ======  ====  =======  ====  =====  ==============================  =====
1   g_chain[1].u_farrow.g_part[1].power1_q[12]/SI                +25.61    251.7   45.7  291.7    11.4  -39.4  +0.32 (-5.2, +0.5, -6.0)        +0.01
2   u_precoder.g_current[1].current_q[1]/SI                      +25.62    252.5   43.5  293.4    8.4   -39.3  +0.20 (-4.6, +0.2, -5.2)        +0.00
3   u_correlator.g_tree[2].g_branch[4].g_level2.level2_q[16]/SI  +25.68    254.5   47.7  296.0    12.6  -40.1  +0.23 (-5.3, +0.2, -5.9)        +0.01
4   g_layer[2].u_layer_buf.pend_odd_q[31]/SI                     +25.70    254.9   49.2  290.1    9.4   -29.1  -0.02 (-5.3, +0.3, -5.7)        +0.00
5   g_chain[2].u_farrow.g_part[1].x1_q[2]/SI                     +25.76    253.1   42.5  293.0    8.3   -39.4  +0.10 (-5.5, +0.1, -6.2)        -0.00
6   g_chain[2].u_farrow.g_part[1].x2_q[7]/SI                     +27.01    252.0   43.5  291.8    8.1   -39.4  +0.25 (-5.5, +0.2, -6.3)        -0.00
7   g_chain[3].u_farrow.g_part[0].power2_q[11]/SI                +27.13    247.7   49.1  287.4    13.1  -38.9  +0.16 (-4.2, +0.2, -4.7)        +0.01
8   g_chain[2].u_farrow.g_part[1].x1_q[6]/SI                     +27.22    252.5   42.0  292.7    5.9   -39.4  +0.09 (-5.5, +0.1, -6.3)        +0.00
9   g_chain[1].u_farrow.g_part[0].power1_q[4]/SI                 +27.35    254.6   44.6  295.8    7.8   -39.8  +0.40 (-5.1, +0.4, -5.8)        +0.00
10  g_chain[3].u_delay.valid_q/SI                                +27.53    244.2   45.1  283.4    8.9   -38.5  +0.08 (-4.2, +0.1, -4.7)        -0.02
11  u_correlator.g_tree[0].level1_q[6]/SI                        +27.80    249.1   51.1  289.7    13.7  -39.0  +0.30 (-3.9, +0.3, -4.4)        +0.02
12  g_chain[2].u_farrow.g_part[1].power3_q[0]/SI                 +27.87    247.2   48.2  288.2    11.1  -39.7  +0.06 (-3.7, +0.1, -4.2)        +0.01
13  g_chain[1].u_farrow.g_part[1].power3_q[6]/SI                 +27.87    252.9   48.4  293.4    11.5  -39.4  +0.18 (-5.2, +0.3, -6.0)        +0.01
14  g_chain[2].u_farrow.g_part[0].power3_q[10]/SI                +28.18    249.1   43.2  287.5    5.5   -37.0  +0.10 (-5.2, -0.0, -5.9)        +0.00
15  g_layer[1].u_layer_buf.pend_even_q[7]/SI                     +28.20    249.8   59.1  289.9    10.8  -27.9  +0.41 (-5.2, +0.5, -5.8)        +0.03
16  u_precoder.g_current[1].current_q[16]/SI                     +28.31    252.7   44.1  293.7    6.2   -39.3  +0.18 (-4.6, +0.3, -5.3)        +0.01
17  g_chain[0].u_farrow.g_part[1].power1_q[7]/SI                 +28.31    244.8   49.1  283.9    11.8  -38.1  +0.55 (-3.9, +0.7, -4.4)        +0.01
18  g_chain[1].u_farrow.g_part[1].power3_q[11]/SI                +28.44    252.5   49.2  292.4    12.2  -39.4  +0.63 (-5.2, +0.8, -6.0)        +0.01
19  g_chain[0].u_farrow.g_part[1].power2_q[3]/SI                 +28.48    242.8   49.5  283.8    10.1  -38.1  +0.20 (-3.9, +0.3, -4.4)        +0.00
20  g_chain[2].u_farrow.g_part[0].power3_q[9]/SI                 +28.55    249.0   43.6  287.5    5.5   -37.0  +0.11 (-5.2, -0.0, -5.9)        +0.00
==  ===========================================================  ========  ======  ====  =======  ====  =====  ==============================  =====

6 Residuals
===========

Port paths still differ, and none of them is among the 60 endpoints above. The following table gives the range of the
stage report's slack less sign-off's after the fix, in ps.

==============================  =================  =================  =================
Endpoints                       SS setup           SS hold            FF hold
==============================  =================  =================  =================
Register to register            -0.25 to +0.28     -0.56 to +0.20     -1.04 to +0.15
From input ports (227, 224)     -1.45 to +0.14     -1.54 to -0.02     -0.18 to +0.12
Output ports (183)              -30.43 to -7.49    -30.31 to -7.30    -17.60 to -4.03
==============================  =================  =================  =================

At output ports the two timers treat the ``-reference_pin`` of an output delay differently. On ``dac_data[38]`` at
SS, the router times the reference register's clock as a capturing clock, early (0.95) with 8.8 ps of CRPR against the
launching register, and sign-off takes that register's late arrival (1.05) without CRPR, which gives the output 30.4
ps more slack (131.4 against 161.8 ps). No option of the router's changes it, and the SDC is sign-off's, so the stage
report stays the more pessimistic one there. The smallest output slack in the stage report is 59.8 ps of setup at SS
and 23.1 ps of hold at FF. The input
ports differ by the reference register itself: sign-off picks the register nearest the mean arrival at each corner,
the stage report the one nearest it at both corners together (``u_correlator.g_lag[9].u_lag.acc_im_q[29]`` against
``u_precoder.g_antenna[2].complex_im_q[13]`` for ``clk``).

7 Not Done or Not Checked
=========================

The new macro was run from a small makefile that includes ``tools/flow.mk``, on copies of the ECO's database and DEF,
and not through ``make final``, ``make leakage``, ``make eco`` or ``make eco-round``, so the full flow of release 1.3
has not been run with it. The leakage stage, the functional ECO's own timer, the ECO round (``flow/eco.tcl``, which
extracts again after its edits) and the hand-off SPEF of ``make views`` keep the router's extraction, and so does every
repair of the flow. The leakage stage therefore still sees up to 9 ps less setup than sign-off on the worst paths, and
a metal-only ECO round would too, until they read the same extraction. The 15 to 28 ps that the ECO's own timer read
below sign-off (README, section 5) comes from that session, which also times joint inputs together, and was not
measured again here. The stage report read 1.0 to 9.3 ps below sign-off on this layout. The libraries that only
sign-off loads and its ICG copies changed no endpoint measurably, since reading C agrees within 0.3 ps on every
register path, but they were not swapped into the stage report one by one.
