..
   ==========================================================================
   01_lags_sizing.rst               Trial syntheses that set LAGS
   ==========================================================================

###################################
Run 01: LAGS from placed cell count
###################################

1 Purpose
=========

LAGS is the one sizing parameter. The specification asks for the value whose placed standard-cell count comes nearest
88,000, from trial syntheses of the full design.

2 Runs
======

Each trial synthesized the whole block at the given LAGS and placed it with the same flow (``make place LAGS=N
BUILD=build/lagsN``), at commit 6d4d64d (RTL before the placed-path fixes). Counts exclude tap cells and the eleven
SRAMs. The following table gives the results.

======  =================  ======================  ==================
LAGS    Synthesized cells  Placed standard cells   Placed WNS (ps)
======  =================  ======================  ==================
14      78,776             80,750                  -85.6
20      85,468             87,770                  -62.7
22      87,509             89,700                  -51.6
======  =================  ======================  ==================

Synthesis alone at 12, 18, 24 and 32 lags gave 75,879, 83,460, 89,612 and 97,406 cells, about 1,080 cells a lag
unit. An earlier version of the flow placed 99,777 standard cells at LAGS = 32.

3 Decision
==========

LAGS = 20 is 230 cells from 88,000, against 1,700 for 22, so the default of the top-level parameter became 20
(commit 28f4894). A pass then covers 20 lags, and a search to lag 59 takes three passes.

4 Notes
=======

The synthesized cell area at LAGS = 20 is about 17,900 um2, twice the plan's first estimate of 8,200 um2, so the die
is sized from the scan netlist rather than from that estimate. The placed-path fixes of run 02 added about 3,200
registers and copies, so the count at RTL freeze is higher than in this table (README).
