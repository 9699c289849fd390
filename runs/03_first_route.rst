..
   ==========================================================================
   03_first_route.rst               First clock tree, route and GDS
   ==========================================================================

########################################
Run 03: Clock tree, routing and GDS
########################################

1 Run
=====

The RTL of commit 3b52339 was taken through clock tree, repair, global and detailed routing, fill and the GDS merge
(``make``, 8 threads, about 2 minutes 20 seconds from synthesis to GDS). Timing is the flow's own report at SS and FF.

2 Findings and fixes
====================

M6 overflow over the matrix table. With a uniform 0.25 global-route adjustment, 16 to 28 gcell edges overflowed on M6
along the matrix table's west edge, where the precoder outputs cross the macro toward the Farrow units. Over the SRAMs
M6 is the only horizontal layer that reaches no pin, so its adjustment was lowered to 0.10 while M2 to M5 and M7 keep
0.25. Global routing then had no overflow, and detailed routing converged to zero violations in five iterations.

SRAM clock arrival. The SRAM clock pins are taken off the net before the tree and fed from the register tree
afterwards. Driven by a BUFx4f, they arrived only 10 to 28 ps ahead of their registers, because each clock pin is a
25 fF load. A BUFx12f per macro brought them to 32 to 59 ps ahead, which covers the macros' 50 ps input hold without
delay chains.

3 Results
=========

The following table gives the figures by stage (ps; TNS is zero from the clock tree on).

==============================  ===========  =========  ==========  =========
Stage                           SS setup     SS hold    FF setup    FF hold
==============================  ===========  =========  ==========  =========
Placement (ideal clocks)        -31.5        --         --          --
Clock tree and repair           +21.2        +19.7      +185.7      +10.0
Global route                    +18.8        +21.9      +186.7      +9.3
Final, extracted                +32.4        +18.2      +188.5      +6.7
==============================  ===========  =========  ==========  =========

After routing the block held 100,213 standard cells (taps and fill excluded) at 70% utilization, 12.97% SLVT, with
about 8,100 hold buffers, most of them on the scan hops from QN to SI. The ``clk`` tree has 1,133 buffers, 239 to
263 ps of insertion and 23.5 ps of skew; ``hclk`` has 7 buffers and 3.6 ps of skew.

4 Not checked here
==================

Power, IR drop, DRC and LVS were left to the sign-off runs (run 04).
