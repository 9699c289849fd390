..
   ==========================================================================
   02_placed_paths.rst              Long paths at placement, fixed in RTL
   ==========================================================================

####################################
Run 02: Placed long paths at 678 ps
####################################

1 Failing paths
===============

The first placement at LAGS = 20 (commit 28f4894, ``make place``) missed the 678 ps clock at SS with scan flip-flops,
clock gates, 5% derates and 20 ps of uncertainty, ideal clocks.

::

    setup WNS -62.7 ps  TNS -4581.0 ps
    u_precoder.g_antenna[*]                             130  worst    -62.7 ps
    u_probe                                              38  worst    -41.4 ps
    u_correlator.g_lag[*].u_lag                           1  worst     -2.3 ps
    g_chain[*].u_farrow.g_part[*]                         1  worst     -0.1 ps

2 Diagnosis
===========

The worst path ran from ``u_precoder.g_input[0].sample_q``, the head of the layer shift register, through three levels
of buffers (about 150 ps) to sixteen 16x10 multipliers in one stage. In the probe, the tone-select multiplexer stood
in front of the sine table. Each fix then uncovered the next path: the Farrow's seven-term sum (-112 ps), the mu
powers travelling from the sequencer to the Farrow products (-56 ps), and the delay line's empty flag fanning out to
both Farrow halves (-39 ps).

3 Fix
=====

Commit 3b52339 changed only the RTL, keeping every stage count:

* a kept copy of the layer register head for each antenna, and each product split into two partial products that the
  complex-add stage joins,
* the sine-table index registered from the next phase of the tone whose turn is next,
* the Farrow sum added over two stages that were free before the output register,
* local copies of P1 to P3 in each Farrow, loaded at the same frame boundary on all chains,
* a kept copy of the empty flag for each Farrow half.

4 Result
========

The following table compares the two placements.

========================  ============  ============
Figure                    Before        After
========================  ============  ============
Placed WNS (ps)           -62.7         -31.5
Placed TNS (ps)           -4,581        -206
Violating endpoints       170           18
Synthesized cells         85,468        89,299
Registers                 12,677        13,843
Chain latency (cycles)    21            21
========================  ============  ============

The remaining paths (a correlator lag unit's transmit register into its product, -31.5 ps, and the delay line's read
register into the Farrow sub-filters, -14.9 ps) lie within the specification's 5% of the period, and the clock tree
and repair of run 03 closed them.
