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
AO22x1_ASAP7_75t_L     342       44.88                  1.054         360.6
AOI21x1_ASAP7_75t_L    171       19.95                  1.214         207.7
AOI22x1_ASAP7_75t_L    171       24.93                  1.660         283.9
BUFx2_ASAP7_75t_L      171       12.47                  1.342         229.4
INVx2_ASAP7_75t_L      476       27.76                  1.006         478.9
NAND2x1_ASAP7_75t_L    342       29.92                  0.853         291.6
NOR2x1_ASAP7_75t_L     342       29.92                  0.807         275.9
OAI21x1_ASAP7_75t_L    171       19.95                  1.350         230.8
OAI22x1_ASAP7_75t_L    171       24.93                  1.643         281.0
SDFHx1_ASAP7_75t_L     245       89.30                  2.605         638.3
TIELOx1_ASAP7_75t_L    171        7.48                  0.002           0.4
XNOR2x2_ASAP7_75t_L    171       27.42                  2.321         396.8
XOR2x2_ASAP7_75t_L     134       21.49                  2.335         312.9
Total                 3078      380.39                               3988.2
===================  =====  ==========  =====================  ============

The second table gives the groups by the unit that most of the other cells within 6 um
of each group's centre belong to, or else by that of the nearest cell with a unit.

=========================  ===============  ==============  =====  ==========  ==========  ============
Unit region                Datapath groups  Control groups  Cells  Flip-flops  Area (um2)  Leakage (nW)
=========================  ===============  ==============  =====  ==========  ==========  ============
Layer buffers                            9               0    162           9       19.03         206.3
Layer reader                             1               0     18           1        2.11          22.9
Precoder and matrix table               25               6    558          43       68.60         721.7
Probe                                    2               2     72           8        9.48          95.4
Delay lines                              2               3     90          11       12.10         120.2
Farrow interpolators                    48               9   1026          75      125.10        1323.2
Capture                                  1               1     36           4        4.74          47.7
Correlator                              40               4    792          52       95.06        1015.9
Calibration sequencer                    2               6    144          20       19.97         194.6
Register block                           2               4    108          14       14.73         145.0
AHB slave and bridge                     2               2     72           8        9.48          95.4
Total                                  134              37   3078         245      380.39        3988.2
=========================  ===============  ==============  =====  ==========  ==========  ============
