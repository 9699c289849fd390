..
   ==========================================================================
   21_release12.rst                 Release 1.2 sign-off runs
   ==========================================================================

###############################
Runs 28 to 30: release 1.2
###############################

1 Runs
======

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the release candidate, with an empty HOME and
build folder. Run 29 is ``.ci/run`` in another fresh clone. Run 30 is ``signoff run signoff/carillon.toml --release``
on the build of run 28. The verdicts are added below as each run ends; a run that is not listed did not finish.

2 Results
=========

Not yet run.
