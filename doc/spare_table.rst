..
   ==========================================================================
   spare_table.rst                  Spare cells by master and unit region
   ==========================================================================

The tables are written by ``scripts/spare_record.py table`` from final.def. Leakage is the kit's LVT
value at TT with every input low, as the tie cells hold them.

The first table gives the spares by master.

===================  =====  ==========  =====================  ============
Master               Cells  Area (um2)  Leakage per cell (nW)  Leakage (nW)
===================  =====  ==========  =====================  ============
AO22x1_ASAP7_75t_L     340       44.61                  1.054         358.5
AOI21x1_ASAP7_75t_L    170       19.83                  1.214         206.5
AOI22x1_ASAP7_75t_L    170       24.79                  1.660         282.2
BUFx2_ASAP7_75t_L      170       12.39                  1.342         228.1
INVx2_ASAP7_75t_L      474       27.64                  1.006         476.9
NAND2x1_ASAP7_75t_L    340       29.74                  0.853         289.9
NOR2x1_ASAP7_75t_L     340       29.74                  0.807         274.3
OAI21x1_ASAP7_75t_L    170       19.83                  1.350         229.5
OAI22x1_ASAP7_75t_L    170       24.79                  1.643         279.4
SDFHx1_ASAP7_75t_L     242       88.21                  2.605         630.5
TIELOx1_ASAP7_75t_L    170        7.44                  0.002           0.4
XNOR2x2_ASAP7_75t_L    170       27.26                  2.321         394.5
XOR2x2_ASAP7_75t_L     134       21.49                  2.335         312.9
Total                 3060      377.77                               3963.4
===================  =====  ==========  =====================  ============

The second table gives the groups by the unit that most of the other cells within 6 um
of each group's centre belong to, or else by that of the nearest cell with a unit.

=========================  ===============  ==============  =====  ==========  ==========  ============
Unit region                Datapath groups  Control groups  Cells  Flip-flops  Area (um2)  Leakage (nW)
=========================  ===============  ==============  =====  ==========  ==========  ============
Layer buffers                            9               0    162           9       19.03         206.3
Layer reader                             1               0     18           1        2.11          22.9
Precoder and matrix table               25               4    522          37       63.35         672.1
Probe                                    2               2     72           8        9.48          95.4
Delay lines                              3               3    108          12       14.22         143.1
Farrow interpolators                    45               8    954          69      116.13        1229.6
Capture                                  6               1    126           9       15.31         162.3
Correlator                              38               5    774          53       93.46         994.8
Calibration sequencer                    1               7    144          22       20.48         196.4
Register block                           2               4    108          14       14.73         145.0
AHB slave and bridge                     2               2     72           8        9.48          95.4
Total                                  134              36   3060         242      377.77        3963.4
=========================  ===============  ==============  =====  ==========  ==========  ============
