..
   ==========================================================================
   18_hold_buffers.rst              Hold buffers off the scan hops
   ==========================================================================

###################################################
Runs 26a to 26g: Hold Buffers Off the Scan Hops
###################################################

1 Runs
======

Release 1.1 holds 330 more hold buffers off the scan hops than release 1.0 (1,922 against 2,252, runs/16_release11.rst,
section 4). To find where they are and why, the flow was run to its final report in fresh copies of the releases and
of two mixtures of them, each with ``make final NUM_CORES=4``, and in three copies of release 1.1 with a changed
repair. The leakage stage was left out, because it swaps cells of the routed database and adds no buffer: the 2,578
hold buffers of release 1.1 are the same instances, by name, before and after it.

=====  =================================================  ================================================
Run    Sources                                            Purpose
=====  =================================================  ================================================
26a    b81cbf2                                            release 1.0 (final DEF equal to run 09's,
                                                          SHA-256 e158921b0908)
26b    727cc5d with flow/cts.tcl and CTS_ARGS of b81cbf2  release 1.0 tree, chains in tree order
26c    727cc5d without the scan_order.tcl line            release 1.1 tree, chains in placement order
26d    727cc5d                                            release 1.1 (routed DEF equal to the rebuild of
                                                          727cc5d on eight threads)
26e    727cc5d, hold margin of 5 ps at global route       a smaller margin for the global-route repair
26f    727cc5d, hold margin just under 0 at global route  the global-route repair without its padding
26g    727cc5d, repairs timing inputs one at a time       the repairs read gates as sign-off does
=====  =================================================  ================================================

Runs 26e and 26f set ``HOLD_SLACK_MARGIN`` in ``flow/global_route.tcl`` of their copy, so the repair behind the tree
kept 10 ps. Run 26g set the router's timing of joint inputs (runs/17_stage_timing.rst) in ``flow/place.tcl`` and
``flow/cts.tcl`` of its copy. Buffers were sorted by ``make hold-classes`` (section 5), on each final and clock-tree
DEF. A buffer counts as on a scan hop when everything it drives, through repeaters, is SI pins and a register drives
it, as in the power record. Those behind a ``scan_in`` port (33 in release 1.0 and 52 in release 1.1) count off the
hops.

2 Where They Are
================

The following table gives every hold buffer of the two releases by the kind of endpoint that it serves, through
repeaters and logic (runs 26a and 26d).

==============================  ===========  ===========  ======
Endpoint kind                   Release 1.0  Release 1.1  Change
==============================  ===========  ===========  ======
Scan SI                         6,456        378          -6,078
Register D                      943          1,206        +263
SRAM input                      896          980          +84
Output port                     0            9            +9
Scan SI and register D          36           2            -34
Register D and SRAM input       13           3            -10
Register D and output port      1            0            -1
All                             8,345        2,578        -5,767
==============================  ===========  ===========  ======

The following table gives the buffers off the scan hops by endpoint kind and unit, for the rows that changed by 5 or
more. A unit is the instance prefix of the endpoint, with generate indices folded, and a buffer that serves several
units counts under the one with most endpoints.

==============================  ======================  ===========  ===========  ======
Endpoint kind                   Unit                    Release 1.0  Release 1.1  Change
==============================  ======================  ===========  ===========  ======
Register D                      u_correlator            78           171          +93
Register D                      g_chain[*].u_farrow     74           136          +62
SRAM input                      u_capture               63           125          +62
Register D                      u_precoder              142          187          +45
SRAM input                      g_layer[*].u_layer_buf  479          520          +41
Register D                      u_capture               101          132          +31
Register D                      g_layer[*].u_layer_buf  503          516          +13
Output port                     dac_data                0            9            +9
Register D                      u_cal_seq               0            9            +9
Scan SI (from ``scan_in``)      g_chain[*].u_farrow     5            13           +8
Register D                      u_reg_bridge            26           33           +7
SRAM input                      u_cal_seq               0            6            +6
Scan SI (from ``scan_in``)      u_correlator            25           31           +6
Register D                      u_regs                  1            6            +5
SRAM input                      u_precoder              56           61           +5
Scan SI and register D          g_chain[*].u_farrow     7            1            -6
Scan SI and register D          u_precoder              9            0            -9
Register D and SRAM input       g_chain[*].u_delay      13           1            -12
Scan SI and register D          u_correlator            19           1            -18
SRAM input                      g_chain[*].u_delay      298          268          -30
All off the hops                                        1,922        2,252        +330
==============================  ======================  ===========  ===========  ======

The growth is spread over the datapath: register D pins of the correlator, the Farrow units, the precoder and the
capture unit, and the SRAM inputs of the capture memory and the layer buffers. Clock-gate enables take no hold buffer
in either release.

3 Cause
=======

The four runs 26a to 26d separate the two flow changes that could add these buffers. The table gives the buffers off
the scan hops, split by the repair that inserted them: behind the tree (in cts.def) or at global route (added later).

================================  ==========  ==========  ==========  ==========
Buffers off the scan hops         26a         26b         26c         26d
================================  ==========  ==========  ==========  ==========
Tree                              1.0         1.0         1.1         1.1
Chain order                       placement   tree        placement   tree
Behind the tree                   1,658       1,680       1,483       1,553
At global route                   264         516         446         699
All                               1,922       2,196       1,929       2,252
of which register D               943         1,199       957         1,206
of which SRAM input               896         927         874         980
Buffers on scan hops              6,423       314         5,680       326
================================  ==========  ==========  ==========  ==========

Ordering the chains along the tree adds 274 buffers off the hops with the old tree and 323 with the new one. The
new tree adds 7 with the placement order and 56 with the tree order. The leakage stage adds none. Nearly all of the
increase comes from the repair at global route, where the tree order adds about 250 buffers with either tree, and the
new tree moves 130 to 180 from the repair behind the tree to the one at global route.

The endpoints do not explain it. A session that repeats the global-route stage on each clock-tree database (global
route, design repair, setup repair, then hold repair, as the flow runs them) read the hold slack of every functional endpoint ahead of the hold repair. The table gives, for
the SI-free endpoints, how many stood in each band at the worse of SS and FF and how many the hold repair then
buffered.

=====================  ================  ================  ================  ================
Hold slack ahead of    26a               26b               26c               26d
the repair             (buffered/all)    (buffered/all)    (buffered/all)    (buffered/all)
=====================  ================  ================  ================  ================
below 10 ps            12 / 12           13 / 13           27 / 27           14 / 14
10 to 15 ps            103 / 211         122 / 219         129 / 228         134 / 200
15 to 20 ps            192 / 870         343 / 891         310 / 898         449 / 814
=====================  ================  ================  ================  ================

Every run brings about the same number of endpoints to the repair, and every run buffers all those below the 10 ps
margin. The difference lies in how many endpoints that already meet the margin are padded as well: 27% of those at 10
to 20 ps in release 1.0 and 57% in release 1.1. The router's hold repair pads endpoints that meet the margin narrowly
before detailed routing (tools/README.rst). Its log shows the same: at global route it found 64 endpoints below the
margin in release 1.1 and inserted 816 buffers, against 286 and 1,729 in release 1.0, most of the latter on scan hops.
Why the tree order lets it pad more of the narrow endpoints is inside the router and was not found.

4 Flow Options
==============

Three copies of release 1.1 changed the global-route repair or the timing the repairs use. Timing is from the stage
report of each run's routed database with the flow's SPEF, read as runs/17_stage_timing.rst describes (sign-off read
+14.6 ps setup and +8.8 ps hold at FF on the layout of run 26d after its leakage stage).

=====================================  ==========  ==========  ==========  ==========
Figure                                 26d         26e         26f         26g
=====================================  ==========  ==========  ==========  ==========
Hold margin at global route (ps)       10          5           -0.01       10
Buffers inserted at global route       816         787         167         774
Hold buffers                           2,578       2,549       1,929       2,260
Off the scan hops                      2,252       2,246       1,702       1,965
Setup WNS at SS (ps)                   +31.7       +31.6       +31.4       +20.1
Hold WNS at SS (ps)                    +24.7       +20.5       +15.4       +23.9
Hold WNS at FF (ps)                    +8.9        +6.1        +4.8        +8.5
Standard-cell area (um2)               14,108      14,104      14,052      14,177
=====================================  ==========  ==========  ==========  ==========

A smaller margin does not stop the padding: at 5 ps the repair found 3 endpoints below it and still inserted 787
buffers. With the margin just under 0 the padding stops, 649 buffers go (56 um2), and the worst hold at FF falls to
+4.8 ps, on the hop from ``scan_in[3]``. Repairs that time inputs one at a time save 318 buffers, mostly on SRAM
inputs, but lose 11.6 ps of setup, which the leakage stage would otherwise have spent on swaps.

The flow is not changed. The 330 buffers cost about 25 um2 (0.2% of the cell area) and 0.4 uW of leakage at TT, and
they come with the tree order that took 6,097 buffers off the scan hops. The padding holds the final hold margin at
FF near the 10 ps that the review kept (doc/design_review.rst, LR-4), where removing it leaves 4.8 ps. Release 1.2 is
an ECO on the routed database of release 1.1, so no flow change would alter its layout in any case.

5 Hold Classes
==============

``make hold-classes`` sorts the hold buffers of ``HOLD_CLASSES_DEF`` (the final DEF by default) by endpoint kind,
unit, path and driver, and puts ``HOLD_CLASSES_BASELINE`` beside it. The tables of section 2 come from
``make hold-classes HOLD_CLASSES_DEF=<26d>/final.def HOLD_CLASSES_BASELINE=<26a>/final.def``, whose first lines read:

.. code-block:: text

   endpoint kind              baseline     layout     change
   register D                      943       1206       +263
   SRAM input                      896        980        +84
   scan SI                        6456        378      -6078

``make hold-classes-selftest``, now a CI step, classifies the nine buffers of tests/cases/hold_classes_small.def
against tests/cases/hold_classes_small.expect and requires tests/cases/hold_classes_bad.def, whose buffer drives
nothing, to stop the script. A copy of the script that took SI pins for another pin failed it:

.. code-block:: text

   expected  hold1	scan SI	u_correlator	1	direct	register	u_correlator
   found     hold1	register other	u_correlator	1	direct	register	u_correlator
   HOLD CLASSES FAIL: the classes differ from the expected ones

6 Not Done or Not Checked
=========================

No sign-off run was made on runs 26a to 26g. Their timing is the stage report's, which read within 1.1 ps of
sign-off on the same parasitics but rests on the flow's own extraction. The bands of section 3 come from a session
that repeats the global-route stage, not from the flow's own run. It inserted 1,723, 632, 1,743 and 815 buffers in
runs 26a to 26d, against the flow's 1,729, 630, 1,707 and 816, because it runs the setup and hold repairs as two
calls. Each run was made once, at one thread count and seed, so the spread of these counts from run to run was not
measured. Leakage and power of runs 26e to 26g were not summed, and their leakage stage was not run.
