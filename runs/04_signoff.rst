..
   ==========================================================================
   04_signoff.rst                   First whole sign-off runs
   ==========================================================================

###################################
Runs 04 and 05: whole sign-off
###################################

1 Run 04
========

The first whole run of the sign-off command (``signoff run signoff/carillon.toml --record``) judged the layout of commit
db54bed, rebuilt by ``make`` after the fabric-reset fix. It ended in 26 checks passed and two failed.

::

    FAIL  crossings    5 of 7 items passed, 166 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_hclk_rst.u_sync.sync_q (hclk) to
                 u_reg_bridge.u_fabric_reset_sync.meta_q (clk)
    FAIL  electrical   11 of 13 items passed, 277 s
            fail slew/func/SS: 8 pins over; worst rebuffer1100/A 0.398 ns (at most 0.32)

2 Diagnosis and fixes
=====================

Crossings. The fabric logic had just been changed to take its reset synchronizer's output directly, so the reset status
that crosses into the compute domain now starts at ``u_hclk_rst.u_sync.sync_q`` rather than at the removed later stage.
The configuration's synchronizer entry was renamed to match (commit 6a32e85).

Electrical. Timing repair after the clock tree had left an INVx1 driving eight large inverters. The flow's own report,
on its estimated parasitics, saw 95 ps of slew slack there, while sign-off's extraction gave 0.398 ns against the
0.32 ns limit. Design repair now keeps slews and loads 20% under their limits (commit c70af5e). The same commit range
also reads the constraints again after the scan swap, so that the bridge's held-data exceptions, which named the
swapped flip-flops, are in force during placement (commit 089dd16).

3 Run 05
========

Run 05 judged the layout rebuilt from commit 371dfa3 with those fixes. The following table compares the two runs.

==============================  ===========  ===========
Figure                          Run 04       Run 05
==============================  ===========  ===========
Checks failed                   2            0 (PASS)
SS setup slack (ps)             +32.2        +24.8
Hold slack, worst corner (ps)   +6.7         +7.8
Slew violations at SS           8            0
Standard cells placed           98,237       98,315
Power (mW, estimate)            125.3        125.5
IR drop (%)                     2.20         2.20
==============================  ===========  ===========

4 Run 06
========

Run 06 judged the same layout (the final DEF of run 05, rebuilt unchanged) at commit 312502e, after the bridge's
held-data assertions and the planted fault that must trip them were added, and recorded runs/signoff.csv. Its closing
lines were these.

::

    PASS  ir           2 of 2 items passed, 987 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 96 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carillon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

5 Run 07
========

Run 07 was ``make signoff`` in a fresh clone at commit 16b9298, with an empty build folder. It rebuilt the block from its
sources to GDS and views, gave the same final DEF as run 06 (same MD5), and ended in SIGNOFF PASS with 29 checks
passed, record among them (the figures lie within 2% of runs/signoff.csv). The lock check had nothing to compare in
that clone, which had no locked files beside it; runs 05 and 06 passed it. The own checks then passed on that layout:
SLVT share 12.46%, clock report, scan shift through all 16 chains, the four-state reset check on the RTL and on the
synthesized netlist, the floorplan check, and equivalence (exit 0).

A release run (``--release``) followed later as run 10, on the layout of run 09 (runs/05_ta_history.rst).
