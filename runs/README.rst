..
   ==========================================================================
   README.rst                       Table of runs
   ==========================================================================

#################
Carillon-ULP Runs
#################

1 Table
=======

Each row is one run of the full-size design. Timing is in ps at the corner that binds (setup at SS, hold at the worst
corner), TNS is the setup TNS, overflow is the global router's, and DRC counts the router's violations. Area is the
die, with the standard-cell area in brackets. A dash marks a figure that the run did not reach.

=====  ==========  ==================  =========  =========  =======  ========  =====  =====================
Run    Commit      Stage reached       WNS        TNS        Hold     Overflow  DRC    Area (um2)
=====  ==========  ==================  =========  =========  =======  ========  =====  =====================
01a    6d4d64d     placement, LAGS 14  -85.6      -20,458    --       --        --     --
01b    6d4d64d     placement, LAGS 20  -62.7      -4,581     --       --        --     --
01c    6d4d64d     placement, LAGS 22  -51.6      -2,260     --       --        --     --
02     3b52339     placement           -31.5      -206       --       --        --     --
03     3b52339     GDS (flow report)   +32.4      0          +6.7     0         0      (21,874 with SRAMs)
04     db54bed     sign-off, FAIL      +32.2      0          +6.7     0         0      31,182 (14,481)
05     371dfa3     sign-off, PASS      +24.8      0          +7.8     0         0      31,182 (14,514)
06     312502e     sign-off, PASS      +24.8      0          +7.8     0         0      31,182 (14,514)
07     16b9298     make signoff, PASS  +24.8      0          +7.8     0         0      31,182 (14,514)
08     3c330d5     sign-off, PASS      +22.2      0          +8.7     0         0      31,182 (14,800)
09     d955000     sign-off, PASS      +37.5      0          +4.8     0         0      31,651 (14,718)
10     51748f0     release, PASS       +37.5      0          +4.8     0         0      31,651 (14,718)
11     21df98d     power and IR only   --         --         --       --        --     31,651 (14,718)
12     fd05f38     sign-off, PASS      +37.5      0          +4.8     0         0      31,651 (14,718)
=====  ==========  ==================  =========  =========  =======  ========  =====  =====================

2 Records
=========

The following records give the runs that decided something.

=============================  ==========================================================================
Record                         Decision
=============================  ==========================================================================
01_lags_sizing.rst             LAGS = 20 from the placed cell counts
02_placed_paths.rst            RTL fixes of the placed long paths
03_first_route.rst             M6 adjustment over the SRAMs, SRAM clock drivers
04_signoff.rst                 fabric reset crossing entry, slew margin, constraints after the scan swap
05_ta_history.rst              history bound for backward steps, after freeze; outline sized again
06_feed_points.rst             feed points of the drop analysis written from the final layout
07_scan_hold_buffers.rst       cause of the hold buffers on the scan hops (no change)
=============================  ==========================================================================

Run 06 judged the layout of run 05 unchanged (the same final DEF) after the bridge's held-data assertions and the
planted fault were added, and recorded runs/signoff.csv. Run 07 rebuilt everything from a fresh clone with
``make signoff`` and gave the same layout and verdict. Run 08 judged the RTL after the history bound (floorplan check
then 67.14%, outside its band), and run 09 the same RTL in the outline sized again for it, which is the signed-off
layout. Run 10 judged that layout with the release bars (``--release``, nothing open) and passed all 30 checks, record
included.

Run 11 judged power and IR drop alone on the layout of run 09, with feed points written from its final DEF (140 a
rail in place of 133), and the worst drop fell from 2.37% to 2.00%. Run 12 (``--record``, at the commit that added the
locked die-area goal, the new feed points and the committed hand-off views) judged that same layout and passed 30
checks: the goals check held the die at 31,651 um2 against the locked bound, the rebuilt check found the four committed
views equal to those that ``make views`` had built, and both planted faults were caught.
