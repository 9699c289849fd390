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
13     b81cbf2     make signoff, PASS  +37.5      0          +4.8     0         0      31,651 (14,718)
14     b81cbf2     release, PASS       +37.5      0          +4.8     0         0      31,651 (14,718)
16     d99651b     make signoff, PASS  +37.5      0          +4.8     0         0      31,651 (14,718)
17     1e844fd     sign-off, PASS      +37.5      0          +4.8     0         0      31,651 (14,718)
18a    19dd957     CTS, stitch order   +15.3      0          +10.0    --        --     --
18b    e368c01     CTS, tree order     +13.9      0          +6.6     --        --     --
18c    e368c01     CTS, tree, 8 ps     --         --         --       --        --     --
18d    e368c01     CTS, tree, 6 ps     --         --         --       --        --     --
18e    b97a7bb     final, tree order   +22.0      0          +3.7     0         0      31,651 (14,254)
18f    b97a7bb     final, stitch       +31.4      0          +0.5     0         0      31,651 (14,718)
19a-r  9ac382f     CTS, tree trials    --         --         --       --        --     --
20     9ac382f     sign-off, 4 checks  +37.0      0          +6.6     0         0      31,651 (--)
21     7e8876f     timing only, PASS   +13.4      0          +4.8     0         0      31,651 (14,718)
22     fe3216f     sign-off, PASS      +14.6      0          +8.8     0         0      31,651 (14,108)
23     727cc5d     make signoff, PASS  +14.6      0          +8.8     0         0      31,651 (14,108)
24     727cc5d     release, PASS       +14.6      0          +8.8     0         0      31,651 (14,108)
26a    b81cbf2     final report        +31.8      0          +3.7     0         0      31,651 (14,718)
26b    727cc5d*    final, 1.0 tree     +22.0      0          +6.9     0         0      31,651 (14,254)
26c    727cc5d*    final, stitch       +32.4      0          +6.6     0         0      31,651 (14,493)
26d    727cc5d     final report        +31.7      0          +8.9     0         0      31,651 (14,108)
26e    727cc5d*    final, grt 5 ps     +31.6      0          +6.1     0         0      31,651 (14,104)
26f    727cc5d*    final, grt -0.01    +31.4      0          +4.8     0         0      31,651 (14,052)
26g    727cc5d*    final, joint        +20.1      0          +8.5     1         0      31,651 (14,177)
28     212d512     make signoff, FAIL  +14.5      0          +8.6     0         0      31,651 (14,311)
33     1c9fba6     make signoff, OPEN  +14.6      0          +8.8     0         0      31,651 (14,339)
36     2f68795     make signoff, PASS  +10.9      0          +8.8     0         0      31,651 (14,330)
37     2f68795     release, PASS       +10.9      0          +8.8     0         0      31,651 (14,330)
39a    342f06e     leakage, no spares  +12.0      0          +8.0     0         0      31,651 (13,984)
39b    spares      leakage, spares     +12.0      0          +9.2     0         0      31,651 (14,299)
39c    2541abe     sign-off, FAIL      +16.0      0          +8.4     0         0      31,651 (14,143)
39d    9690794     sign-off, FAIL      +15.9      0          +8.6     0         0      31,651 (14,170)
40     9006ee4     make signoff, PASS  +15.9      0          +8.6     0         0      31,651 (14,170)
41     9006ee4     release, PASS       +15.9      0          +8.6     0         0      31,651 (14,170)
42a    7dc47d8     CI, FAIL (gate)     +15.9      0          +8.6     0         0      31,651 (14,170)
42     fb0c697     CI, PASS            +15.9      0          +8.6     0         0      31,651 (14,170)
43     58a9f6b     sign-off, FAIL      +15.9      0          +8.6     0         13     31,651 (14,170)
43b    7f76ba8     --only, FAIL        +15.9      0          +8.6     0         0      31,651 (14,170)
43c    13cd08f     --only, PASS        +15.9      0          +8.6     0         0      31,651 (14,170)
44a    bae65ef     make signoff, FAIL  +15.9      0          +8.6     0         0      31,651 (14,170)
46a    b75d0f3     CI, PASS            +15.9      0          +8.6     0         0      31,651 (14,170)
44     44dd718     make signoff, PASS  +15.9      0          +8.6     0         0      31,651 (14,170)
45     44dd718     release, PASS       +15.9      0          +8.6     0         0      31,651 (14,170)
46     44dd718     CI, PASS            +15.9      0          +8.6     0         0      31,651 (14,170)
47a    09d967d*    timing, 626 ps      -36.1      -62,462    +8.6     --        --     31,651 (14,170)
47b    09d967d*    final, 626 ps       -19.7      -3,078     +8.1     0         0      31,651 (--)
47c    09d967d*    CTS, useful skew    -30.2      -9,409     +10.0    --        --     --
47d    09d967d*    final, SLVT tree    -5.9       -60        +8.1     0         0      31,651 (--)
47e    64326aa     CTS, SLVT stage     -0.0       0          +10.0    --        --     --
47f    a3d6aa4     final, levers       +5.1       0          +8.2     0         0      31,651 (--)
47g    0bbcc35     sign-off, FAIL      +5.1       0          +8.2     0         0      31,651 (15,271)
47h    09d967d*    power only          --         --         --       --        --     31,651 (14,170)
47i    ea6b2e5*    coverage, mutants   --         --         --       --        --     --
47j    1cbc020     final, dont_use     +5.1       0          +8.1     --        0      31,651 (--)
47k    d17421b     final               +5.0       0          +8.9     1         0      31,651 (14,989)
47l    180e7d6     sign-off, FAIL      +5.1       0          +8.8     1         0      31,651 (14,989)
48     1c2aae2     make signoff, OPEN  +5.1       0          +8.8     1         0      31,651 (14,989)
49     1c2aae2     release bars, FAIL  +5.1       0          +8.8     1         0      31,651 (14,989)
50     1c2aae2     CI, PASS            +5.1       0          +8.8     1         0      31,651 (14,989)
51     dc121d7     function checks     --         --         --       --        --     --
52a    0569a8f     bench sweep, FAIL   --         --         --       --        --     --
52b    0f354fe     bench sweep, PASS   --         --         --       --        --     --
53     0f354fe     bench, 7 periods    --         --         --       --        --     --
54     44dd718+    bench, gatesim      --         --         --       --        --     --
55     dc121d7     make signoff, PASS  +5.1       0          +8.8     1         0      31,651 (14,989)
56     dc121d7     release bars, PASS  +5.1       0          +8.8     1         0      31,651 (14,989)
57     456d4a7     CI, PASS            +5.1       0          +8.8     1         0      31,651 (14,989)
58     75137e4     bench, 51 periods   --         --         --       --        --     --
59c    b617c5f     global route        --         --         --       --        --     --
59/70  bd51230     global route, 70%   +1.9       0          +9.7     0         --     29,796 (--)
59/73  bd51230     global route, 73%   -1.4       -4.7       +10.0    1         --     28,665 (--)
59/76  bd51230     global route, 76%   -2.1       -2.1       +10.0    0         --     27,557 (--)
59/79  bd51230     global route, 79%   +1.9       0          +10.0    0         --     26,470 (--)
59/82  bd51230     global route, 82%   -7.2       -7.2       +8.8     0         --     25,616 (--)
59/85  bd51230     global route, 85%   +4.9       0          +8.6     0         --     24,568 (--)
59/88  bd51230     global route, 88%   +2.3       0          +9.6     0         --     23,746 (--)
60a    a25cde5*    final, 85%          +5.0       0          +8.3     --        0      24,568 (--)
60b    a25cde5*    final, 88%          +5.0       0          +8.1     0         0      23,746 (--)
60c    1771a85     final, 88%          +5.0       0          +8.1     0         0      23,746 (--)
60d    b617c5f     final, 88%          +5.0       0          +8.7     0         0      23,746 (14,190)
60e    b617c5f*    final, 88%          +5.0       0          +8.4     1         0      23,746 (--)
60     bd51230     final, 88%          +5.0       0          +8.1     0         0      23,746 (--)
61     44dd718     power of 1.4        --         --         --       --        --     31,651 (--)
62     b617c5f*    sign-off, FAIL      +5.1       0          +8.7     0         0      23,746 (14,190)
63     f728933     make signoff, PASS  +5.0       0          +8.1     0         0      23,746 (14,301)
64     f728933     release bars, PASS  +5.0       0          +8.1     0         0      23,746 (14,301)
65a    e17a35e     CI, FAIL            --         --         --       --        --     --
65     8938cc6     CI, PASS            +5.0       0          +8.1     0         0      23,746 (14,301)
66     22aeda6*    global route        -5.4       -11        --       0         --     23,746 (--)
67a    345eb0f*    global route, SL    +7.0       0          +7.1     0         --     23,746 (--)
67b    345eb0f*    global route, L     -0.5       -1         +7.4     0         --     23,746 (--)
68     345eb0f*    final, gated        +5.0       0          +8.2     0         0      23,746 (--)
70     5eb510d*    sign-off, FAIL      +5.0       0          +8.2     0         0      23,746 (13,958)
71     2035477     make signoff, PASS  +5.0       0          +8.2     0         0      23,746 (13,958)
72     2035477     release bars, PASS  +5.0       0          +8.2     0         0      23,746 (13,958)
73     4194fd3     CI, PASS            +5.0       0          +8.2     0         0      23,746 (13,958)
74a    a105c9f     final, 3.1 rebuilt  +5.0       0          +8.2     0         0      23,746 (13,958)
74b    3c3d206*    leakage, stopped    --         --         --       --        --     23,746 (--)
74     966ba67     final, 3.2          +5.0       0          +8.0     0         0      23,746 (--)
74t    966ba67     timing only, PASS   +5.1       0          +7.3     --        --     23,746 (--)
75     966ba67*    make signoff, FAIL  +5.1       0          +7.3     0         0      23,746 (14,169)
76     e94695b     make signoff, PASS  +5.1       0          +7.3     0         0      23,746 (14,169)
77     e94695b     release bars, PASS  +5.1       0          +7.3     0         0      23,746 (14,169)
78     e94695b     CI, PASS            +5.1       0          +7.3     0         0      23,746 (14,169)
79     34d9ba2*    sign-off, PASS      +5.1       0          +7.3     0         0      23,746 (14,261)
80     1d62790*    make signoff, PASS  +5.1       0          +7.3     0         0      23,746 (14,261)
81     01058bc     make signoff, PASS  +5.1       0          +7.3     0         0      23,746 (14,261)
82     01058bc     release bars, PASS  +5.1       0          +7.3     0         0      23,746 (14,261)
83     01058bc     CI, PASS            +5.1       0          +7.3     0         0      23,746 (14,261)
84     f7067eb     CI, PASS            +5.1       0          +7.3     0         0      23,746 (14,261)
85     f7067eb     make signoff, PASS  +5.1       0          +7.3     0         0      23,746 (14,261)
86     f96e051     bench timing        --         --         --       --        --     --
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
08_paths_clocks_power.rst      worst paths, clock trees and power of run 12 (generated by make path-record)
09_release.rst                 release 1.0: make signoff and the release bars from a fresh clone
10_release11_baseline.rst      power, leakage and cell kinds of release 1.0 (run 17), the 1.1 baseline
11_scan_order.rst              scan chains ordered along the clock tree; hold endpoints below each margin
12_clock_tree.rst              clock tree from the register groups: gates at their registers, cells by load
13_leakage_eco.rst             leakage stage: SLVT to LVT swaps by slack, setup guard of 12 ps
14_release11_power.rst         power, leakage and cell kinds of run 22 against release 1.0 (make power-record)
15_release11_paths.rst         worst paths, clock trees and power of run 22 (generated by make path-record)
16_release11.rst               release 1.1: targets, sign-off and views
17_stage_timing.rst            stage reports read the parasitics first and time joint inputs as sign-off
18_hold_buffers.rst            hold buffers off the scan hops of releases 1.0 and 1.1, by kind and unit
19_model_flat.rst              Liberty models against a flat reading, and the derate taken out of them
20_release12_eco.rst           release 1.2: the functional ECO and its trials (runs 27a to 27p)
21_release12.rst               release 1.2: make signoff and CI on the first ECO (runs 28 and 29)
22_release12_equiv.rst         release 1.2: synthesis like release 1.1, the equivalence proofs (runs 31 to 34)
23_final_extraction.rst        the flow's final timing against sign-off's, cause in the extraction
24_spares.rst                  release 1.3: the spare-cell field, its pitch and checks (runs 39a and 39b)
25_release13.rst               release 1.3: full flow in the slot, hold repair, downsizing, sign-off (runs 39c to 42)
26_release14.rst               release 1.4: revision 3 in metal alone on release 1.3 (runs 43 to 46)
27_release20.rst               release 2.0: the 626 ps grade, its levers, path causes and sign-off (runs 47a to 50)
28_release20_bench.rst         release 2.0 signed off: clip_edges at any clock ratio, release 1.4's setup loss and the
                               hclk arc of the models (runs 51 to 58)
29_release30.rst               release 3.0: trial outlines, the 88% outline, its fixes, against release 1.4 (runs 59
                               to 65)
30_release31.rst               release 3.1: access rates, gated SRAM clocks, tree Vt trial, enable mutants, against
                               release 3.0 (runs 66 to 73)
31_release32.rst               release 3.2: compute reset report, a capture for each accumulator, scan_en timed in
                               shift (runs 74a to 78)
32_release33.rst               release 3.3: a capture or pass counts as running from the edge that accepts its start
                               (runs 79 to 86)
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

Runs 13 and 14 are release 1.0 (runs/09_release.rst). Run 13 rebuilt the block with ``make signoff`` in a fresh clone
of commit b81cbf2, gave a final DEF equal to run 09's and passed 31 checks, record included, and every own check. Run 14
applied the release bars to that build and passed the same 31 checks.

Run 15 ran ``.ci/run`` in a fresh clone of the release record, commit d99651b, with empty home and build folders:
14 steps passed and none failed (runs/09_release.rst, section 4). It reached the final report, not the sign-off
command's full run, so the table has no row for it.
Run 16 was ``make signoff`` on the build of run 15 and passed the same 31 checks as run 13, and every own check.

Run 17 is the sign-off of commit 1e844fd on this machine, which rebuilt release 1.0 with the same final DEF and passed
31 checks. Its power, leakage and cell kinds (``make power-record``) are the baseline of release 1.1
(runs/10_release11_baseline.rst).

Runs 18a to 18f (runs/11_scan_order.rst) compare the chains stitched by location with the chains ordered along the
clock tree, on four threads. Runs 18a to 18d stop at the clock tree, and 18e and 18f reach the flow's final report.
Their figures come from the flow's stage reports, and no sign-off run was made. Runs 18c and 18d count hold buffers at
margins of 8 and 6 ps and have no timing figures.

Runs 19a to 19r (runs/12_clock_tree.rst) built the clock-tree stage of release 1.0's placement with 18 tree settings
and ranked them by a power estimate. Run 20 took the chosen tree through routing, with the chains still in the
placement order, and the sign-off command judged power, clocks, slack and electrical alone. The clock network's power
fell from 12.61 to 8.75 mW.

Run 21 added the leakage stage to the layout of run 16 and swapped 9,543 SLVT cells to their LVT twins, which took
the standard cells' leakage at TT from 221.95 to 149.34 uW in the flow's own power report and the SLVT share from
13.29% to 3.77% (runs/13_leakage_eco.rst). The sign-off command judged timing alone, so overflow, DRC and area are
those of the unchanged wires and cells of run 16.

Run 22 (``--record``) judged the release 1.1 layout, which carries the tree order of the scan chains, the new clock
tree and the leakage stage, and passed 30 checks with setup +14.6 ps and hold +8.8 ps (runs/16_release11.rst).
Runs 23 and 24 are release 1.1: ``make signoff`` in a fresh clone of commit 727cc5d gave the final DEF of run 22 and
passed 31 checks, record included, and every own check, and the release bars on that build passed the same 31 checks.
Run 25 ran ``.ci/run`` in another fresh clone of 727cc5d and passed its 14 steps, so the table has no row for it.

Record 17 (runs/17_stage_timing.rst) reads the final database of release 1.1 again with the stage report before and
after its fixes, on the flow's SPEF and on the sign-off's of run 24. It ran no flow stage, so the table has no row
for it.

Runs 26a to 26g (runs/18_hold_buffers.rst) took fresh copies of releases 1.0 and 1.1, two mixtures of them and three
changed repairs of release 1.1 to the flow's final report, on four threads and without the leakage stage, to find
where the 330 added hold buffers of release 1.1 stand. A star marks sources of 727cc5d with a flow file changed in the
copy. Their timing comes from the stage report read as record 17 describes, and no sign-off run was made on them.

Record 19 (runs/19_model_flat.rst) compares the committed Liberty models of releases 1.0 and 1.1 with a flat reading of
their netlists and parasitics (``make model-flat``) on the databases of record 17 and run 26a. It ran no flow stage.

Runs 27a to 27p (runs/20_release12_eco.rst) are trials of the functional ECO of release 1.2 on the routed database of
release 1.1 rebuilt by ``make start``. Each ran the ECO's layout script on the same start; their setup figures are the
ECO's own reading, and seven were also read by the sign-off command's slack check. Run 27p, the release's ECO at
commit 33b79e5, passed the checks slack, frozen and clocks (setup +14.4 ps at SS, hold +8.6 ps at FF). The table has
no rows for them, because none ran the whole sign-off. Runs 28 to 30 (runs/21_release12.rst) are the first release runs. Run 31 (runs/22_release12_equiv.rst) synthesized
copies of the RTL like release 1.1 and ran no layout; run 32 is the ECO on that synthesis, judged by the slack and
frozen checks; run 33 is ``make signoff`` on it, whose equiv check stays open as a limit of the check, with the own
proofs ``make equiv`` and ``make equiv-final`` passing; run 34 is ``.ci/run`` in a fresh clone. Run 35 is the ECO on
the RTL without kept nets in a clone, judged by the slack, frozen and equiv checks. Runs 36 and 37 are release 1.2:
``make signoff`` in a fresh clone of 2f68795 gave SIGNOFF PASS with 31 checks, and the release bars on that build
passed 32 with nothing open. Run 38, ``.ci/run`` in a fresh clone of a2c5d12, passed
its 19 steps.

Record 23 (runs/23_final_extraction.rst) reads the final database of release 1.2 with the stage report and with
sign-off's session settings, swapping the parasitics and the timer one at a time, and times the stage report on the
flow's new extraction. It ran no flow stage and no sign-off, so the table has no row for it.

Runs 39a and 39b (runs/24_spares.rst) took the full flow of revision 2, synthesized afresh, to the leakage stage on
four threads, without and with the spare-cell field. Run 39a is commit 342f06e, and run 39b the commit that adds
runs/24_spares.rst. Their figures come from the flow's reports. The sign-off command's slack check alone judged run
39b and passed with setup +14.9 ps at SS and hold +9.1 ps.

Runs 39c and 39d judged the full flow of release 1.3 with the whole sign-off command before the release commit. Run
39c failed the electrical check: the downsizing had taken the drive of the scan_en tree, which is a constant in func
and so had no slack to guard it (7,205 SE pins over the slew limit). Run 39d, after the fix, failed only the record,
whose wire length the new layout changed. Run 40 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the
release commit, run 41 the release bars on that build and run 42 ``.ci/run`` in a fresh clone of fb0c697, after run
42a had failed the CI gate on two router warnings that its list lacked (runs/25_release13.rst).

Runs 43 to 46 (runs/26_release14.rst) put revision 3 into release 1.3's layout in metal alone. Run 43, the whole
sign-off on the main build, failed parasitics, routing (13 router-check markers, all on the change's nets) and the
gate simulation of one bench run. Runs 43b and 43c judged the fixes with ``--only``. Run 44a, ``make signoff`` in a
fresh clone, failed the equivalence check alone, and runs 44 and 45 are the release's sign-off after files.synth was
changed. Runs 46a and 46 are ``.ci/run`` in fresh clones.

Runs 47a to 50 (runs/27_release20.rst) are release 2.0, the 626 ps grade. A star marks a commit whose constraints were
set to 626 ps in the working copy only (run 47i: design.json's ``clk`` at 0.678 ns). Run 47a timed release 1.4's layout
at 626 ps with the sign-off's slack and clocks checks, and run 47h judged its power there. Runs 47b to 47f and 47j to
47k are flow runs judged by the flow's stage reports, 47c and 47e stopping behind the tree; their hold is at FF and
their overflow the global router's final count. Runs 47g and 47l are whole sign-off runs on the main build.

Runs 51 to 58 (runs/28_release20_bench.rst) sign off release 2.0 after the bench's ``clip_edges`` stimulus was made
independent of the clock ratio. Runs 52a, 52b, 53 and 58 are bench runs on the RTL, and run 54 judged release 1.4's
netlists with the revised bench (a plus marks 44dd718 with that bench copied in). Run 55 rebuilt the layout of run 48
byte for byte.

Runs 59 to 65 (runs/29_release30.rst) are release 3.0 in its small outline. Run 59 is ``make trials``, one row a
trial, each stopping at global route; its WNS, TNS and hold are the global-route reports' and its overflow the gcell
edges left after rerouting. Run 59c is the same on the flow before the grid's changes (runs/29_release30.rst). A star marks a working copy ahead of the commit named. Runs 60a to 60 are flow runs to the
ECO round judged by the flow's stage reports, and run 61 judged release 1.4's rebuilt layout for power alone. Run 65a
failed a self-test of CI and was stopped at the flow step.

Runs 66 to 73 (runs/30_release31.rst) are release 3.1, release 3.0 with gated SRAM clocks in the same outline. Runs
67a and 67b are the tree Vt trial, each stopping at global route; their hold is at FF. Run 69 ran own checks on the RTL
alone and has no row. Run 70 failed only the record, whose figures were release 3.0's.

Runs 74a to 78 (runs/31_release32.rst) are release 3.2, release 3.1 with the compute reset report, a captured high
part for every accumulator and ``scan_en`` timed in shift mode, in the same outline. Run 74a rebuilt release 3.1 and
timed ``scan_en`` on it; run 74b was stopped at the leakage stage because the flow kept func's case value in shift. Run
75 failed only the design check, on fourteen bench runs.

Runs 79 to 86 (runs/32_release33.rst) are release 3.3, release 3.2 with the register block counting a capture or a pass
as running from the edge that accepts its start, in the same outline. Run 79 ran sign-off on the new layout with the
bench of release 3.2. Runs 84 and 85 repeated CI and the main build's sign-off on a replacement machine and
rebuilt run 80's final DEF. Run 86 timed the bench's twelve runs for the verification plan.
