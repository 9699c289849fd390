..
   ==========================================================================
   verification.rst                 Carillon-ULP testbench and test plan
   ==========================================================================

###########################
Carillon-ULP Verification
###########################

1 Testbench
===========

The self-checking testbench ``carillon_tb`` (``tb/carillon_tb.sv``) holds one instance of ``carillon`` named ``dut``
and drives every port. It is written from the Carillon-ULP Uplink Precoder Specification and the Carillon-ULP
Interface alone. The bench sees the design only through its ports, overrides no parameter and reads ``LAGS`` from
``INFO``, whose revision it expects to be 3. The bit-exact functions of the data path (precoder, Farrow interpolator,
their saturation flags, probe, capture rounding) are in the package ``carillon_tb_pkg`` (``tb/carillon_tb_pkg.sv``).
The case vectors of the reference model and its clip counts are read from ``tests/cases/`` with ``$readmemh``.

The bench plays the parts of the block's neighbours:

* four interpolators, each offering one sample per frame on an ungated cadence with a jitter of up to two cycles, and
  holding back while ``layer_ready`` is low,
* the converter and the analog loop, which return the selected chain's ``dac_data`` as a 12-bit loopback sample a
  fixed number of samples later, with ``fb_valid`` once per frame in the middle of the frame on the ungated cadence,
* the slot timer, which raises ``tx_hold`` for planned lengths at planned phases,
* an AHB-Lite master with single transfers.

Each run names a test with ``+test=NAME`` and takes the compute period from ``+period_ns``: sign-off adds design.json's
period, 0.626 ns for release 2.0 (0.678 ns before), and ``make -f tools/checks.mk bench-periods`` runs every test at
both and ``clip_edges`` at every 2 ps from 0.600 to 0.700 ns.
``hclk`` runs at 2.5 ns. A run passes when its last line is ``BENCH PASS``. A watchdog ends a run after 400 us of
simulated time.

2 Runs
======

The twelve runs are listed below. Run 86 timed them on the bench and RTL of commit f96e051, in a plain Verilator
build, one run at a time, in three passes on an otherwise idle machine: ``reset_compute`` takes 1.5 to 2.0 seconds at
0.678 ns and 2.1 to 2.9 seconds at 0.626 ns, ``lag_search`` 3.0 to 3.6 seconds at 0.678 ns and 3.2 to 4.2 seconds at
0.626 ns, and all twelve 22.8 to 29.7 seconds at 0.678 ns and 23.8 to 25.9 seconds at 0.626 ns. Sign-off's bench check,
which builds its own simulator and runs the twelve side by side, took 87 seconds in that run
(``signoff run --only design,bench -j 8``). On a netlist the runs are about 50 times slower. ``clip_limit`` cannot be
shortened, because a counter needs 65,535 saturated results to reach its limit, and it took 213 s and ``clip_edges``
42 s on the release 1.1 netlist. That netlist has no clip counters, so these runs failed there and gave their time
alone.

==========================  ===================================================================================
Run                         Checks
==========================  ===================================================================================
``+test=workload``          All four layers at full rate for about 7,000 frames with the workload case's matrix
                            and state, holds of 1 to 30 cycles at every frame phase, a calibration sequence and
                            a correlation pass during the traffic. Output compared with ``expected.hex`` and with
                            the bench model, capture pairs, lag accumulators, ``CAPTURE_HELD``. Prints the four
                            figures of section 4. At the end, in a hold, the eight clip counters are read and
                            compared with the reference counts of the case and the bench model's counts of the
                            frames after it (section 3.5), writes to 0x038, 0x03C and 0x060 must answer ERROR,
                            and a write to ``OUT_CLIP[1]`` must answer OKAY and clear it.
``+test=reset_compute``     Six compute resets in mid-traffic, each cutting a table write or read at a different
                            point of its crossing, asserted between clock edges. ``layer_ready`` falls within three
                            edges and before the outputs clear, and stays low. An access during the reset gets a
                            two-cycle ERROR without crossing. The first access after each reset is retried until
                            OKAY and the cut access is found performed once or not at all. One reset is taken with
                            ``tx_hold`` high from before the reset until after it, and one with ``tx_hold`` high
                            only while the reset acts. Every segment between resets is compared bit-exactly from
                            its first frame. ``HOLD_SEEN`` must read 1 before the first reset and 0 after it, 1
                            after the reset that the hold outlasts, and 0 after the reset whose hold ended inside
                            it. Then both domains are reset and 97 short-reset cases follow without traffic. In 19
                            of them a compute reset of 4 or 3 internal edges rises 1 to 5 ps after an ``hclk`` edge
                            while an ``INFO`` read or a calibration-table write crosses, mostly with the next
                            ``hclk`` period 10 ps longer, so that no ``hclk`` edge samples the reset itself. The
                            3-edge pulse stands for a minimum pulse whose first sample resolves late. In 64 a second
                            such reset follows 1 to 32 ``clk`` cycles after the first ends, under back-to-back
                            ``INFO`` reads, and in 14 a compute reset meets a fabric reset of four ``hclk`` cycles.
                            Every access must end within 100 ``hclk`` cycles, and one that started before a reset
                            and is still waiting at the third ``hclk`` edge after it must end with ERROR. After the
                            second reset of a pair an access must be answered ERROR at that third edge or later, and
                            at that edge itself when the second reset rises before the first report's acknowledge
                            can have returned. An OKAY read must return ``INFO`` and a cut write must be performed
                            once or not at all. Once an access is answered OKAY, a register must read its reset
                            value and take a write.
``+test=reset_fabric``      Seven fabric resets cutting table writes and reads at every fabric cycle of the
                            crossing, an address phase during the reset, the first access two ``hclk`` edges after
                            the release, and a pass start cut by the reset, which must add to the accumulators once
                            or not at all. The data path is compared bit-exactly across all resets.
``+test=hold``              48 holds of 1, 2, 3, 4, 5 and 8 cycles entered at every phase of an eight-cycle frame
                            pair, with ``layer_valid`` high on varying subsets of layers, then holds every 29 cycles
                            inside a capture and every 13 cycles inside a pass without clear over preset
                            accumulators. Output, capture pairs and accumulators compared bit-exactly.
                            ``HOLD_SEEN`` must read 0 before any hold and 1 after the holds. It must survive writes
                            of 0 and of 1 to bits 4:0, and a write of 1 to bit 5 alone must clear it and leave
                            ``CAPTURE_DONE`` and ``CAPTURE_HELD`` set. In a hold, two reads must return 1, and a
                            clear taken there must leave it set after the hold.
``+test=ahb``               Wrong size, unaligned, unmapped and read-only accesses, zero-wait IDLE and BUSY, field
                            widths, both start bits, table reads and writes during a matrix switch, a state
                            change, and holds that land inside both. Matrix switch, state change, step,
                            accumulator writes and a pass start written during holds, with their pending bits.
                            A capture with a settling count of 300 frames. While it settles and again while it
                            captures, ``CAPTURE_BUSY`` must be set and both start bits answered ERROR, with
                            nothing started. Capture memory and accumulator accesses during a capture and a pass.
                            ``PASS_CFG`` rewritten during a hold before a pass start, whose pass must use the
                            new base lag.
``+test=limits``            Steps of -64 with short history, -64 and -65 with full history, +5 and three steps
                            of +127 until the forward clamp, with ``TA_CLAMPED`` after each. A step written while
                            transmission is disabled. One interpolator stopped for 40 frames and the
                            ``UNDERRUN`` flag. A start level of 440 with the buffers filled at full rate to the
                            ready limit and each interpolator stopping two samples after the one before, then two
                            steps of -64, the second written as soon as ``TA_PENDING`` clears. The second must be
                            clamped to the samples of the fullest buffer not yet overwritten, with ``TA_CLAMPED``
                            set and every chain compared bit-exactly.
``+test=delay``             The delay-limits case (D of 0 and 255, m of 0 and 1023) with a start level of 440,
                            then a change of D and m on every chain during transmission, then a restart of
                            transmission with delays up to 254, whose lines must give zeros.
``+test=saturation``        The saturation case (precoder and Farrow saturation, ties in both directions), then a
                            capture of a full-scale probe tone against a loopback sweep of every 12-bit value, and
                            a pass without clear over accumulators preset next to both 40-bit limits. The clip
                            counters are read at the end as in the workload run, about 6,000 and 2,500 counts.
``+test=lag_search``        A loop delay of 40 samples found by passes at base lags 0, ``LAGS``, ... over one
                            capture, each accumulator checked and the peak taken over all passes. Each pass's
                            successor base lag is written to ``PASS_CFG`` while the pass runs, so every pass must
                            keep the lags it started with and the next must use the new ones. Then both domains are
                            reset, and the accumulator-capture cases run over a second capture with a loop delay of
                            2 samples. Lag 0's real accumulator is preset just below a carry into bit 32,
                            ``ACC_RE_LO[0]`` is read, then none, one or three other low words, and a pass without
                            clear carries into bit 32. Each high word must return its own accumulator's captured
                            part, one whose low word was not read must return the merged bits, and after a compute
                            reset the high words return the live bits again. Last come the accept-edge cases, after
                            another reset: with a pass start held, an ``ACC_IM_LO[4]`` write and, in a second sweep,
                            a capture memory read are issued at one frame phase, and the release is stepped over 4
                            edges for each of the 4 phases of the hold's first edge, so that the first unheld edge
                            falls before, at and after the edge that takes the access. A third sweep holds a capture
                            start in place of the pass. An OKAY write must be merged onto by the pass, an ERROR
                            write must leave the pass's result alone, and every access must be answered within 16
                            ``hclk`` cycles with ERROR or the stored word. Each sweep must show an ERROR one edge
                            before an OKAY, or it fails as not having met the accepting edge.
``+test=clip_sources``      The ``clip_sources`` case: each chain's clip counters from the precoder alone, from
                            the interpolator alone and from both in one sample, with results saturated in both
                            parts, while 12 holds enter at every phase. The counters are read in a hold in the gap
                            after each episode, and each rise must equal the reference model's. The counts after
                            the case must equal its ``counts.hex``.
``+test=clip_edges``        A stream of saturating results with every seventh sample left out. 200 timed accesses
                            after rests of 8 to 14 ``hclk`` cycles read single counters and clear them, with any
                            data, at every offset of the two clocks, so that some are taken at the very edge of an
                            increment (section 3.5). A capture lets the probe replace chain 2 meanwhile. Then holds
                            registered at each phase of the frame pair, each with a read, a clear and two more
                            reads inside, and reads after it. Then 56 holds that follow each of the 28 frames of the
                            stream's period once, after the edge that registers the interpolator outputs and then
                            after the edge that registers the precoder results, each with a read and a clear of
                            every counter of that kind inside. Then 36 trials of timed ``STATUS`` accesses, each a
                            clear and a read that a hold entry meets, then a clear that meets the end of a one-edge
                            hold and a read (section 3.6). Then a compute reset while counting, an access from the first
                            cycle after it until one is answered OKAY, which must read 0, every counter 0, a write
                            answered OKAY, and counting again from zero.
``+test=clip_limit``        A stream whose every result saturates, for about 65,650 frames. Each counter reads 65,533
                            just below the limit, 65,535 four frames later and again 50 frames later, and after a
                            clear at the limit counts from zero. The first 9,000 frames are judged by the bench
                            model as well.
==========================  ===================================================================================

3 Checks
========

3.1 Frames and holds
--------------------

The bench keeps its own model of the held edges. An edge is held when ``tx_hold`` was high at the edge before, or when
the count of held edges since the last frame lock is not a multiple of four, which is the realignment of specification
section 3.2. The frame phase is locked at the first ``dac_valid`` after a compute reset, leaving out one seen at the
first falling ``clk`` edge after ``rst_n`` rises, which the 3-edge pulses of the short-reset cases of
``reset_compute`` leave before the outputs clear. From then on, at every edge:

* ``dac_valid`` is high exactly after the unheld edges at which the frame phase steps from 3 to 0,
* ``dac_data`` stays unchanged at every other edge,
* every frame boundary falls on the same phase of the ungated edge count (SR-1),
* no layer transfer completes at a held edge, and ``layer_ready`` is low while transmission is disabled,
* ``layer_ready``, ``dac_valid`` and ``dac_data`` change only at a ``clk`` edge, and the AHB outputs only at an
  ``hclk`` edge (SR-4).

3.2 Output
----------

The bench rebuilds the read side of specification section 4.1 from the edges at which it delivered each sample and
from its held-edge model. It applies the fill rule (complete pairs, three unheld edges), the start level, underruns
and timing-advance steps with their clamps. The data path then follows sections 4.2 to 4.5 frame by frame: precoder,
probe, delay line with its count since enable, and Farrow interpolator. The alignment between the read frames and the
converter output is found once for each chain and each segment between compute resets. Every later set on every
chain must match, including every set during holds and every zero set.

A command takes effect at a frame that the bench can bound but not know, because it crosses the bridge. The bench
therefore tries every frame within the bounds below, in the order the commands were written, and keeps the first
frame that explains the output up to the next command. A command that no frame explains is a failure. A state change
is searched for D and m apart, starting near the first output that the old state fails to explain, because a change of
either shows at once.

====================  =====================================================================================
Command               Frames tried
====================  =====================================================================================
``MATRIX_SEL``        from 12 frames before the write to 22 frames after its response
``STATE_SEL``         from 12 frames before the write to 72 frames after its response, D and m apart
``TA_STEP``           from the write to one frame after its response
``START_CAPTURE``     probe start from 12 frames before the write to 6 frames after its response, probe end
                      within the last two polls of ``STATUS`` before ``CAPTURE_DONE``
``CTRL`` cleared      output masked from the write to 40 frames after its response
====================  =====================================================================================

For the case runs the output is also compared with the case's ``expected.hex``, outside the chain and frames that the
probe reaches. The bench model itself is compared with every line of ``expected.hex``.

Buffer occupancy, the number of samples accepted and not yet read, must never exceed 444. ``STATUS.UNDERRUN`` and
``STATUS.TA_CLAMPED`` must agree with the model at every read, except within four frames of an event.

3.3 Capture and correlator
--------------------------

The bench records every loopback sample that the design takes (``fb_valid`` high at an unheld edge) together with the
selected chain's ``dac_data`` at that edge. After a capture, the 512 pairs read from ``CAPTURE`` must equal 512
consecutive records rounded as in section 4.7. The correlation of section 4.8 is computed from the pairs, and every
accumulator read after a pass must equal the partial sum, or the saturating sum with its value before the pass.

The base lag and the clear setting are those in ``PASS_CFG`` when the pass starts. A pass written during a hold starts
at the release, so a ``PASS_CFG`` write in the same hold applies to it, and a write while a pass runs applies only to
the next pass. The phase of a busy check is found afterwards from the port record. A check made while settling must
end before the first captured pair is taken, and one made while capturing must lie between the first and the last.

3.4 Bus
-------

Every transfer must end within 2,000 ``hclk`` cycles, except where the interface makes it wait for a release. An
ERROR response must take two cycles with ``ahb_hreadyout`` low in the first. An ERROR without crossing must have
exactly one wait cycle.

3.5 Clip counters
-----------------

The bench judges every clip counter read against its own model. The package flags a precoder result or an
interpolator output that saturates in either part, and the frame model of section 3.2 gives the flags of every frame,
with the probe in place for the interpolator and without it for the precoder (specification, section 4.10). Each
flagged result adds one increment, at these edges:

* a precoder result of the frame read at boundary B at the twelfth unheld edge after B,
* an interpolator output loaded into ``dac_data`` at boundary B at the first unheld edge after B.

A read taken at edge T after the counter's last clear at edge W must return the increments at W and later and before
T, up to 65,535. A compute reset is a clear of every counter. The edge at which the register block takes an access is
known only within its window, from the address phase to the response, so each read is checked against the range that
its window and its clear's window allow. Inside a hold nothing counts, so a read there has exactly one value.

The run ``clip_edges`` narrows the windows. It takes the take edge of an access as the compute edge count at the
address phase plus K, plus one more where the address phase lies at least theta after the last compute edge. An access
is timed when the bridge has rested at least 8 ``hclk`` cycles before it and its address phase lies at least 3 ps from
a compute edge. Every K up to the longest window, with every theta between the offsets seen, is tried against all
reads, and the pairs that explain every read are kept. The run fails when none does. A clear taken at an increment
edge must leave that increment counted, so a read before the next increment would return 1, and every later read of
the counter shows whether it did. Under the kept pairs it must have
at least two writes and two reads of each counter kind whose take edge is an increment edge, and at least two reads
and two writes inside a hold between a result's register edge and its increment.

A hold meets a pending increment of a chain only where the result registered just before it saturated. The stream
repeats every 28 frames (a square wave of four samples with every seventh left out), and each chain saturates at some
of those frames only. The frame at which a phase hold lands depends on the ratio of the two clocks, because the
accesses before it come in whole ``hclk`` cycles, so the run also places holds by frame number, each of the 28 frames
of the period once and five frames apart. The first access of each lands 3 edges into the hold, and the run fails
when a hold starts at another edge than the one planned. At 0.626 ns the run prints the kept pairs, K = 11 with theta
between 8 and 10 ps, 11 and 13 writes and 27 and 21 reads at an increment edge, and 130 and 105 reads and 102 and 81
writes in a hold before a pending increment (``PRE_CLIP`` and ``OUT_CLIP``). Section 9 gives the counts at every
period from 0.600 to 0.700 ns.

The final reads of a case run must equal the reference model's flags summed over the lines of the case, outside the
chain and frames that the probe reaches, plus the bench model's increments of all other frames before the read. The
bench model's flags must equal ``flags.hex`` on every line of the case. The run ``clip_limit`` goes past the bench's
records of 32,768 frames, so it keeps a count of its own: in a stream whose every result saturates, ``PRE_CLIP``
counts at every frame boundary and ``OUT_CLIP`` at the first unheld edge after it. That count must agree with the bench
model for the first 9,000 frames, ``dac_data`` must repeat every four sets, and ``STATUS.UNDERRUN`` must stay clear.

The clip checks were seen to fail on faulty copies of the design (local runs of the bench on edited copies, outside the
sign-off). The following table gives each fault and the runs that failed on it.

==========================================================  ================================================
Fault                                                       Failing runs
==========================================================  ================================================
a clearing write loses the increment at its edge            ``clip_edges``
a read returns the increment at its edge                    ``clip_edges``
``PRE_CLIP`` increments one unheld edge late                ``clip_edges``
``OUT_CLIP`` increments one unheld edge late                ``clip_edges``
every counter increments one unheld edge late               ``clip_edges``, ``workload``
counts also at held edges                                   ``clip_edges``, ``clip_limit``, ``saturation``
counter wraps at 65,536                                     ``clip_limit``
interpolator flag counted at every unheld edge              all five runs that read the counters
``PRE_CLIP`` and ``OUT_CLIP`` addresses exchanged            all five
a write clears its neighbour                                ``clip_edges``, ``clip_limit``, ``workload``
precoder flag from the real part only                       ``clip_sources``, ``workload``, ``saturation``
interpolator flag from the real part only                   all five
==========================================================  ================================================

3.6 Hold flag
-------------

``STATUS.HOLD_SEEN`` is judged in every run against the bench's held edges of section 3.1, which include the
realignment edges. A read taken at edge T after its last clear at edge W must return 1 exactly when a held edge lies
between W and T-1, both included, so a clear and a held edge at one edge leave the flag set. A compute reset is a
clear at the first edge that can be held after it (section 6). As for the
clip counters, each read is checked against the range that its own window and its clear's window allow. Every
``STATUS`` read must also return 0 in bits 7:6 and 31:16.

In ``clip_edges`` the timed ``STATUS`` accesses join the fit of take edges of section 3.5, so K and theta must
explain the clip counter and ``STATUS`` reads together. Each of the 36 trials clears the flag, then starts a read
and raises ``tx_hold`` some edges after its address phase, so that the hold's first held edge falls at the read's
take edge or one edge before it. It then starts a clear and raises ``tx_hold`` for one edge, so that the clear's take
edge falls on one of the three realignment edges or on the first unheld edge after them, and reads the flag after the
hold. Under every kept pair the run must have at least two reads taken at a hold's first held edge, which read 0, two
taken at the edge after it, which read 1, two clears taken at a realignment edge and two at the first unheld edge
after a hold.

The take edge lies 11 or 12 edges after the address phase, the later one where the address phase lies at least
theta after a compute edge, and the offsets that the trials meet follow the clock ratio. The lead of each hold is
therefore chosen at its address phase from the offset. A read with a lead of 9 edges reads 0 where it is taken at
the earlier take edge and 1 where it is taken at the later one, so such reads show on which side of theta each offset
lies. Where the side of an offset is not known yet, a read takes that lead. Where it is known, reads and clears aim
at whichever of the four cases has had fewer trials, and a clear aims at a realignment edge, whose lead of 7 edges
suits both sides. At 0.626 ns the run prints 17, 19, 17 and 18 of them.

The hold flag checks were seen to fail on faulty copies of the design (local runs of the bench on edited copies,
outside the sign-off). The following table gives each fault and the runs that failed on it.

==========================================================  ================================================
Fault                                                       Failing runs
==========================================================  ================================================
set one edge late, from a register of the held state        ``clip_edges``
set one edge early, at the edge that registers the hold     ``clip_edges``
set by the hold register alone, not by realignment          ``clip_edges``
a clear wins over a held edge at the same edge              ``clip_edges``
flag stuck at 1 in ``STATUS``                               eight runs
flag inverted in ``STATUS``, or set at unheld edges         nine and eight runs
flag not reset by the compute reset                         ``reset_compute``
set by a hold while the compute reset acts                  ``reset_compute``
never cleared                                               ``hold``, ``clip_edges``
cleared at every edge                                       five runs
cleared by a read                                           ``workload``, ``hold``, ``ahb``, ``clip_edges``
cleared by any ``STATUS`` write                             ``hold``, ``ahb``, ``clip_edges``
cleared by a write of 1 to any of bits 5:0                  ``hold``, ``ahb``, ``clip_edges``
cleared by a write to ``CAL_CMD``, not to ``STATUS``        ``hold``, ``clip_edges``
a write of 1 to bit 5 also clears bits 4:0                  ``hold``
flag in bit 6 instead of bit 5                              six runs
``INFO`` revision 2                                         all twelve
==========================================================  ================================================

4 Figures
=========

The workload run prints the figures of specification section 10. The following table gives how each is measured and
its value in the run of ``+test=workload``.

=================================  =============================================================================  =====
Figure                             Measured as                                                                    Value
=================================  =============================================================================  =====
``sample_interval_cycles``         most unheld edges between consecutive ``dac_valid`` edges, from 8 frames       4
                                   after the first sample is read to 40 frames before the end
``latency_cycles``                 for every sample read in that window, unheld edges from its leave edge (three  21
                                   unheld edges after its read boundary) to the edge that loads the output whose
                                   x1 it is, less 4D, on the slowest chain
``latency_spread_cycles``          the slowest chain's latency less the fastest's                                 0
``hold_response_cycles``           over the holds registered one edge before a frame boundary, edges from the     1
                                   registering edge to the first due boundary that loads no set
=================================  =============================================================================  =====

The hold response is visible at the ports only for a hold registered one edge before a boundary, because the set loads
only at boundaries. Holds entered at the other phases are checked through the frame checks of section 3.1.

5 Review coverage
=================

The following table gives the run that covers each finding of the design review.

=======  ====================================================================================  ===========================
ID       Case exercised                                                                        Run
=======  ====================================================================================  ===========================
DR-02    holds at every phase with partial ``layer_valid`` subsets, resets in mid-traffic      ``hold``, ``workload``,
                                                                                               ``reset_compute``
DR-03    compute reset with ``tx_hold`` high through it, first frames compared                 ``reset_compute``
DR-04    holds at every offset of the eight-cycle frame pair, during captures and passes       ``hold``
DR-05    table reads and writes during a switch, a state change and holds inside both          ``ahb``
DR-06    figures counted in unheld edges with holds in the window                              ``workload``
DR-07    compute and fabric resets at every point of a crossing, first access after each       ``reset_compute``,
                                                                                               ``reset_fabric``
DR-08    one interpolator stopped for 40 frames, steps at and beyond both limits               ``limits``
DR-09    loop delay of 40 found by passes at successive base lags over one capture             ``lag_search``
DR-10    restart with delays up to 254 over lines that hold old samples                        ``delay``
DR-11    full-scale capture with +128 roundings, holds inside a capture                        ``saturation``, ``hold``
DR-13    weights of 511/512 and -512 in the saturation case                                    ``saturation``
SR-1     holds of 1, 2, 3 and 5 cycles, boundaries on one ungated phase throughout             ``hold``, ``workload``
SR-2     matrix switch, state change, step, accumulator write and pass start written in holds  ``ahb``
SR-3     accumulators unchanged during a hold, pass merges frozen by holds add once            ``ahb``, ``hold``
SR-4     compute resets asserted between edges, outputs changing only at edges                 ``reset_compute`` (and all)
SR-5     D and m changed on every chain during transmission                                    ``delay``
SR-6     IDLE, BUSY and deselected transfers answered without wait                             ``ahb``
=======  ====================================================================================  ===========================

DR-01, DR-12 and DR-14 concern the floorplan, timing and size, and the bench does not cover them.

6 Readings of the specification
===============================

Where the specification leaves a choice, the bench takes the readings below, and the runs avoid the cases where a
different reading would change the result.

* A transfer completes at an edge at which ``layer_valid`` and ``layer_ready`` are both high just before it.
* In the fill rule, a pair counts at boundary B when at least three unheld edges lie after the edge that accepted its
  second sample, up to and including B.
* The fill F of a timing-advance step is the least fill of the four buffers. The runs that step keep the four fills
  equal.
* The kept history H is the smallest of 64, the read pointer plus one, and 512 less the largest, over the four
  buffers, of the samples accepted at least two unheld edges before the boundary less the read pointer.
* The occupancy check counts a step from its boundary, while the port register of ``layer_ready`` counts it only from
  the third edge after the boundary. The run that steps near the ready limit therefore stops its interpolators before
  the first step.
* A step is applied only at a boundary that finds the read side in Run and has no underrun. No run writes a step
  during Fill or before an underrun.
* The edge that registers a precoder result is not seen at the ports. The bench takes it from the planned pipeline of
  specification section 4.9, eight unheld edges after the sample leaves its buffer, so ``PRE_CLIP`` counts at the
  twelfth unheld edge after the read boundary. The kept take edges of ``clip_edges`` explain every ``PRE_CLIP`` read
  with this edge, and a count one edge later leaves none.
* The edge at which the register block takes an access is not given. The bench takes it to be the same for a read and
  a write, a fixed number of compute edges after the address phase, plus one by the phase of the two clocks. A read
  and a write both taken one edge later than stated cannot be told from a longer crossing, which the interface allows.
* A result registered at the last unheld edge before a hold is one whose register edge is followed by held edges
  only, up to its increment at the first unheld edge after the hold.
* The compute reset ends at the third edge that samples ``rst_n`` high (interface, section 5.3), and the hold
  register takes the pin again at the next edge. The first edge that can set ``HOLD_SEEN`` after a reset is therefore
  the fifth. The bench allows the third to the fifth edge after the rising edge that precedes the falling edge at which
  it first sees ``rst_n`` high.
* The workload and saturation runs go on past their cases with the bench's own frames, so only the counts of the
  case's lines are the reference model's, and the rest are the bench model's.

7 Not checked
=============

The bench does not check the following.

* That the bridge's held data is stable for two cycles before its request or acknowledge (specification section 9).
  This needs internal nets, which the bench does not reach.
* The bound of four compute cycles on an AHB access that meets a matrix switch or a state change, and the bound of 16
  ``hclk`` cycles on every access but those of the accept-edge cases, where section 3.4 allows 2,000.
* The exact frame limits of 16 (matrix switch) and 64 (state change) frames, which the bench sees only within the
  slack of table 3.2.
* ``STATUS.RUNNING``, which no run reads.
* ``TA_STEP`` read back after a dropped write, and a step exactly at the forward limit without a clamp.
* ``STATUS.CAPTURE_HELD`` for holds at the very start or end of a capture. It is checked set after holds well inside
  a capture and clear after a capture without holds.
* ``CAPTURE_BUSY`` between the acceptance of a capture start and the next frame boundary, less than one frame, which
  no bus access can be placed in.
* The scan chains and the four-state reset check, which have scripts of their own.
* Clip counts of results in flight when transmission is disabled, and of a matrix switch or a state change between
  saturating frames. The bench masks the output around a disable, and no run that reads the counters disables
  transmission or switches while results saturate.
* In ``clip_limit``, the counts past the bench's records of 32,768 frames are checked against the bench's own count of
  frame boundaries, not against the frame model.
* The limit of 65,535 is reached on all eight counters together, by one stream.
* In the accept-edge cases, accesses other than one accumulator (``ACC_IM_LO[4]``) and the capture memory, base lags
  other than 0, more than one arrival phase of the access, and ``STATUS`` after the write. A capture memory read while
  a capture writes the memory is not among them, because the settling count keeps every round before the first
  captured pair.

8 Changes that cannot show at the ports
=======================================

The mutation check leaves two changes that no sequence of legal inputs can bring to a port, so no test catches them.

Bit 6 of a delay line's write address inverted at the register output (mutant 6 of the release 1.3 draw). The
inverted bit also feeds the register's own hold path, so the stored bit toggles at every unheld edge without a write,
and a held edge clocks nothing. The delay line writes when the precoder's valid leaves its nine-stage pipeline, whose
input register takes frame phase 1. Both registers and the frame phase count only unheld edges from the end of a
compute reset, and none of them depends on an input, so the first write comes at the twelfth unheld edge after the
reset and every later write exactly four unheld edges after the one before. The eleven toggles before the first
write leave the output at address 0, and the three toggles between two writes leave each write address one above
the last. Every write address, and so every read address (the write address less D), is the design's own, and the
memory's pins see the same values in every cycle. Only a rising ``scan_en`` clocks the register at a held edge, and
the sign-off holds it at 0. A local run of all twelve tests on a copy of the design with this change in every delay
line and an assertion against a register of the design's address passed with no difference, and the same copy with
the changed register reset to 64 stopped every run at its first write.

The sum stage of a Farrow part clocked at every unheld edge except its own. The partial sums load once every four
unheld edges and the output register three unheld edges after them, so the sum register, now loaded at the edge
before the output instead of the edge after the partial sums, holds the same value whenever the output loads.

9 Results
=========

Every run of the bench passes at 0.626 ns, the period of release 2.0, and at 0.678 ns, the period of release 1.4, on
the RTL and on the synthesized and final netlists of release 2.0. The following table gives the function checks of
sign-off run 51 (``signoff run --only lock,design,bench,coverage,mutants`` at commit dc121d7, runs/28).

==============================  ==============================================================================
Check                           Result at 0.626 ns
==============================  ==============================================================================
bench                           12 of 12 runs pass
coverage                        lines 99.33% (1,333 of 1,342), branches 99.21% (757 of 763)
mutants, all                    29 of 30 caught, survivor mutant 6 (section 8)
mutants, control                20 of 20 caught
==============================  ==============================================================================

9.1 Clock-ratio sweep
---------------------

Release 2.0 first found ``+test=clip_edges`` failing at 0.626 ns with 0 data mismatches: the run landed one
``OUT_CLIP`` write, not two, in a hold before a pending increment. Its log showed the cause. The two holds that reach
``OUT_CLIP`` start after the edge that registers the interpolator outputs, and a hold finds an increment pending on a
chain only where that chain's output saturated in the frame just registered. At 0.626 ns the first such hold started
after frame 11,729, in which chain 0 saturated and chain 1 did not, so the read of ``OUT_CLIP[0]`` counted and the
clear of ``OUT_CLIP[1]`` (edges 47,676 to 47,709, inside the hold from edge 47,634) had no increment to wait for.
The second hold, after frame 11,808, found both chains 2 and 3 pending. At 0.678 ns the holds started after frames
11,228 and 11,303, where chain 2 did not saturate, which gave two writes and four reads. The frame at which a hold
lands follows the ratio of the clocks, because the accesses before it come in whole ``hclk`` cycles, and the stream
repeats only every 28 frames, so the count of writes was a matter of the ratio. The ``HOLD_SEEN`` trials had the same
weakness, since each trial's lead was fixed by its number while its take edge moved with the offset of its address
phase.

The run now places holds by frame number over one period of the stream and chooses the ``HOLD_SEEN`` leads from the
offsets (sections 3.5 and 3.6). The following table gives the four counts of the clip counters at both periods before
and after the change.

====================  ===================  ===================
Count                 Before, 0.626/0.678  After, 0.626/0.678
====================  ===================  ===================
``PRE_CLIP`` reads    10 / 10              130 / 130
``PRE_CLIP`` writes   6 / 6                102 / 102
``OUT_CLIP`` reads    5 / 4                105 / 104
``OUT_CLIP`` writes   1 / 2                81 / 82
====================  ===================  ===================

``clip_edges`` alone at every 2 ps from 0.600 to 0.700 ns failed at 29 of the 51 periods before the change (24 on the
``OUT_CLIP`` count, 8 on a ``HOLD_SEEN`` count of 1, 3 on both) and passes at all 51 after it, with 80 to 82 ``OUT_CLIP`` writes
and at least 6 of each ``HOLD_SEEN`` case. Every run passes at 0.600, 0.610, 0.626, 0.640, 0.660, 0.678 and 0.700 ns,
and at every 2 ps between 0.600 and 0.700 ns as well (runs 53 and 58).
``make -f tools/checks.mk bench-periods`` runs the sweep, and its self-test shows the earlier stimulus failing at 0.610,
0.626, 0.640 and 0.660 ns. runs/28 gives the counts at every period. The count of ``OUT_CLIP`` writes taken at an
increment edge, from the timed accesses before the holds, still varies with the ratio (3 at 0.610 ns, against a
minimum of 2). It was not changed.

One mutant proved equivalent and one set aside by rule were redrawn. The draw holds one mutant of the hold flag's
logic, a bit of the ``STATUS`` address constant in its clear, which ``hold`` catches. Mutant 6 survives as in release
1.3, because no input can bring it to a port (section 8).

Every run of the bench before the hold flag checks passed on revision 2. The clip counter runs found no fault in it.

Every run passed on revision 1 as well. ``+test=reset_fabric`` first showed that the first access after a fabric reset, started at the third
``hclk`` edge after ``hresetn`` rises, was answered OKAY without being performed (a read returned zero, and a write left
the entry unchanged). The fabric logic then left reset one stage after its synchronizer. It now takes the synchronizer
output directly (specification, section 2.2), and the run passes unchanged.

``+test=limits`` first showed that a second backward step near the ready limit replayed words that the write side had
already overwritten. The step was clamped only to the 64 most recently read samples, so 486 chain samples differed from
the model and ``TA_CLAMPED`` stayed clear. The kept history now also stops at 512 less the occupancy (specification,
section 4.1), and the run passes unchanged.
