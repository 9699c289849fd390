..
   ==========================================================================
   design_review.rst                Review findings and their coverage
   ==========================================================================

############################
Carillon-ULP Design Review
############################

1 Scope
=======

The plan was reviewed against the customer's requirements before design work, by readers who had no part in it. They
worked concrete cases through the plan (area and pin counts, timing budgets across boundaries and corners, clock and
power plans, and the design's own hazards) and reported faults with a failing case each. A second reading of the plan
later added the cases SR-1 to SR-6. The table below gives each finding, its severity, the fix in the specification (or
the reason for none) and the bench run or flow run that covers it. Bench runs are named by their plusargs
(Carillon-ULP Verification, section 2).

2 Findings
==========

The following table lists every finding.

=======  ==============================================================  ========  =============================================  ===========================
ID       Failing case                                                    Severity  Fix                                            Covered by
=======  ==============================================================  ========  =============================================  ===========================
DR-01    Eight macros and seven 14 um gaps need 198 to 212 um along the  high      Back-to-back macro pairs with pin edges out;   floorplan stage and
         north band against a 186 um core.                                         the calibration table moves south.             ``make check-floorplan``
DR-02    A registered ``layer_ready`` stayed high one edge after a hold  high      ``layer_ready`` is the AND of its port         ``+test=holds``,
         or reset, so a transfer entered a frozen input and one layer              register and the hold and realignment          ``+test=resets``
         slipped a sample for good.                                                registers; reset drops the port register one
                                                                                   edge before the internal reset acts.
DR-03    ``tx_hold`` high through a compute reset kept every clock gate  high      Hold registers are held clear during a compute ``+test=resets``,
         shut, so gated registers missed their reset.                              reset.                                         four-state reset check
DR-04    A read issued at the edge that registers a hold returned        high      Wrapper read register on the ungated clock,    ``+test=holds``
         unknown data after the release.                                           loaded in the cycle after a data-path read.
DR-05    A hold during firmware table access stalled the bus or          high      A hold blocks only data-path requests; AHB     ``+test=ahb``
         overwrote the word held for the data path.                                reads have their own read register.
DR-06    Figures counting held cycles could not meet the interval and    high      Interval and latency count unheld edges only.  ``+test=workload``
         latency bounds together with holds.
DR-07    A compute reset during a crossing access gave OKAY for a write  high      Return-to-zero handshake, held data without    ``+test=resets``
         never made, or a hang.                                                    reset, once-only compute side, ERROR on reset.
DR-08    After an underrun of one layer the common pointer replayed old  high      Underrun of all four, pointer stands, restart  ``+test=limits``
         samples or left the layers misaligned.                                    at the start level; clamped steps.
DR-09    A wider search merged different lags into one accumulator.      high      Firmware starts each pass with its base lag    ``+test=limits``
                                                                                   and clear setting.
DR-10    The delay line read unwritten words for its first D samples.    medium    Zeros while fewer than D samples written.      ``+test=limits``, gate-level
                                                                                                                                  runs from random starts
DR-11    Rounding to 8 bits wrapped +128 to -128; a hold in a capture    medium    Saturating rounding; sticky CAPTURE_HELD.      ``+test=limits``,
         left mismatched pairs unflagged.                                                                                         ``+test=holds``
DR-12    The 550 ps stage budget was 30 to 60 ps optimistic.             low       Stages planned at 500 ps, 490 across the die.  placed slow-corner timing
                                                                                                                                  (runs/)
DR-13    Q1.9 weights cannot hold +1.0.                                  low       None; unity is 511/512, stated in the          reference model tests,
                                                                                   specification.                                 ``+test=limits``
DR-14    The planned cell count lets the size check pass far above the   medium    None; LAGS sets the size to the count nearest  placed-cell count in
         estimate.                                                                 88,000 placed cells.                           README and runs/
SR-1     A hold not a multiple of four cycles moved the frame phase      high      Freeze extended until the frame phase matches  ``+test=holds``
         against the converter cadence and shifted calibrated delay.               the ungated reference phase.
SR-2     One-shot commands written during a hold were acknowledged but   high      Commands stay pending until accepted at an     ``+test=ahb``
         lost by the frozen units.                                                 unheld edge, and take effect once.
SR-3     Lag accumulators in the running register block added one        high      Accumulators belong to the correlator, frozen  ``+test=ahb``
         partial once per clock during a hold in the merge.                        with it; firmware writes are pending commands.
SR-4     The asynchronously asserted reset drove ``layer_ready`` into a  high      Reset assertion synchronized too; no           ``+test=resets``
         running neighbour without regard to its clock.                            asynchronous term before the port.
SR-5     A change of D discarded up to 255 valid samples.                medium    The count is not cleared by a change of D.     ``+test=limits``
SR-6     AHB inputs registered at the pins could not give the first      high      hsel, htrans and hready decoded straight into  ``+test=ahb``
         wait state, or broke zero-wait IDLE.                                      the hreadyout register.
=======  ==============================================================  ========  =============================================  ===========================
