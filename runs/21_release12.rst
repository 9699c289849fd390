..
   ==========================================================================
   21_release12.rst                 Release 1.2 sign-off runs
   ==========================================================================

###############################
Runs 28 to 30: release 1.2
###############################

1 Runs
======

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 212d512 (the ECO flow of 33b79e5), with
an empty HOME and build folder, on eight threads. Run 29 is ``.ci/run`` in another fresh clone of 212d512. Run 30,
``signoff run signoff/carillon.toml --release``, was not run: the equivalence item below is open, so the release bars
cannot pass, and the session ended before a fix.

2 Results
=========

Run 28 rebuilt release 1.1 from history with its signed-off DEF (SHA-256 bc0a0b3ca863), ran the patch and the ECO,
and gave a final DEF equal to that of run 27p on the main build (SHA-256 96821105b99f). The committed views equalled a
fresh build (rebuilt check). The feed-point check, the [frozen] list check, the chip read of the views, the SLVT,
clock, scan shift (16 chains, 991 cycles), reset and floorplan checks passed. The sign-off command passed 30 checks and
failed one:

::

    ERROR equiv        5 of 6 items passed, 1050 s
            error registers: 376 of 14018 registers' next states are undecided:
            u_precoder.g_antenna[0].product_ii_high_q[10], ... and 371 more
    SIGNOFF FAIL carillon (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, record

The figures of run 28 renew runs/signoff.csv: setup +14.45 ps at SS, hold +8.59 ps at FF, latency 21, spread 0,
interval 4, hold response 1, power 121.6 mW (leakage 1.59 mW at TT, clock 8.74 mW), IR drop 1.99%, die 31,650.7 um2,
cell area 14,311 um2, wire 488,131 um.

Run 29 passed 17 of its 18 steps. Its equivalence step (``make equiv``, the equivalence prover on the ECO's netlist against the RTL)
ended INCONCLUSIVE at its 900 s budget ("no relation between the registers was found"), exit 2, which fails the step.

3 Cause
=======

The layout keeps the start's multipliers, while the resynthesized netlist that the equiv check compares with
(files.synth) builds them anew in another form. The patch itself proved these registers equal one by one with ABC's
iprove (runs/20_release12_eco.rst), but the sign-off command's proof did not finish on them, and an undecided point
fails. The rtl check, which compares the same netlist with the RTL and falls back to random runs, passed. The item
stands open in signoff/pending.
