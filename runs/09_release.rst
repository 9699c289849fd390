..
   ==========================================================================
   09_release.rst                   Release 1.0 sign-off from a fresh clone
   ==========================================================================

###########################
Runs 13 and 14: Release 1.0
###########################

1 Runs
======

Both runs used a fresh clone of commit b81cbf2 with an empty build folder. Run 13 was ``make signoff``, which rebuilt
the block from its sources to GDS on eight threads, wrote the hand-off views, checked the feed points and read the
committed views inside the chip top, then ran the sign-off command and the project's own checks. Run 14 was
``signoff run signoff/carillon.toml --release`` on the build of run 13.

The final DEF of run 13 equals that of run 09 byte for byte below its first line, which names the writing tool, so the
release is the layout that runs 09 and 12 judged.

2 Results
=========

The sign-off command's verdicts were these lines.

.. code-block:: text

   run 13:  SIGNOFF PASS carillon: 31 passed; not applicable: frozen, antenna, levels
   run 14:  SIGNOFF PASS carillon: 31 passed; not applicable: frozen, antenna, levels   (--release)

In run 13 the rebuilt check found the four committed views equal to the ones just built, the goals check held the die
to 31,650.7 um2 against the locked 31,651 um2, both planted faults were caught, and the record check found all 19 main
figures within 2% of runs/signoff.csv. Run 14 applied the release bars, with nothing open, and passed the same 31
checks. The project's own checks of run 13 gave these lines.

.. code-block:: text

   PASS: the feed points in signoff/carillon.power.toml match the layout
   SLVT share 13.29% (limit 25.00%)
   CLOCK PASS
   SCAN PASS 16 chains, 982 cycles
   RESET PASS                      (RTL and synthesized netlist)
   FLOORPLAN CHECK PASS
   Verdict: EQUIVALENT (exit 0)

The chip read (``make views-check``) gave the slacks of the integration notes (interface, section 5.8) to 0.1 ps.

3 Not run
=========

``make ci`` was not part of runs 13 and 14; run 15 below is. The ECO stage is not part of the release flow, because the
routed database meets every target without one.

4 Continuous integration and a second make signoff
==================================================

Run 15 was ``.ci/run`` in a fresh clone of commit d99651b, the release record, with an empty home folder and an empty
build folder, on eight threads. It took about 11.5 minutes and ended with this line.

.. code-block:: text

   ci: 14 passed, 0 failed

The steps were the sign-off command's lock, design, bench, coverage and mutant checks; the model test and the own checks
on their bad inputs; the flow through the final report; the feed points against the final DEF and on the stale list;
the chip read of the committed views and its bad view; the sign-off command's ``--early`` checks on the placed DEF; the
floorplan targets and their bad case; the flow-report gate; and equivalence (exit 0, at ``scan_en`` = 0).

Run 16 was ``make signoff`` in the clone and build folder of run 15, after it. The sign-off command gave this line, with
the record check finding all 19 main figures within 2% of runs/signoff.csv and the rebuilt check the four committed views
equal to the ones just built, and every own check passed (SLVT share 13.29%, clock, scan shift through 16 chains in
982 cycles, reset on RTL and netlist, floorplan targets, equivalence exit 0).

.. code-block:: text

   run 16:  SIGNOFF PASS carillon: 31 passed; not applicable: frozen, antenna, levels
