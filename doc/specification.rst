..
   ==========================================================================
   specification.rst                Carillon-ULP block specification
   ==========================================================================

##########################################
Carillon-ULP Uplink Precoder Specification
##########################################

1 Design
========

Carillon-ULP is the four-chain uplink MIMO precoder of an NR handset modem, built as one flat ASAP7 hard macro named
``carillon``. It sits between the per-layer interpolators and the RF converter interface. Four layer streams of 16-bit I/Q
(Q1.15) arrive at 368.64 Msps each. A 4x4 complex precoder forms four antenna chains. Each chain is delayed by an integer
number of samples and then by a cubic Lagrange Farrow interpolator with a 10-bit fractional delay. A two-tone probe and a
loopback correlator let firmware measure each chain's delay and phase, and firmware folds the corrections into the
weights and the calibration table.

The compute clock ``clk`` runs at 1,474.56 MHz (678 ps) in releases 1.0 to 1.4 and 3.0 and at 1,597.44 MHz (626 ps,
13 x 122.88 MHz) in the faster grade of release 2.0. A frame is four compute cycles, and the block takes at most one
sample of each stream a frame: at 1,474.56 MHz that is exactly the 368.64 Msps of the streams, and at 1,597.44 MHz the
block can take 399.36 Msps, so streams at 368.64 Msps leave idle frames through the layer handshake. The function, the
pipeline and every latency in cycles are the same in both grades. The fabric clock ``hclk`` runs at 400 MHz and is
asynchronous to ``clk``. There is one level and no hardened
partition, so the block's own timing is its flat timing.

The ports, registers and the outcome of every collision are given in the interface description (Carillon-ULP Interface,
all sections). This document gives the function, the number formats, the pipeline, the memories and the physical plan.

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The two clocks are asynchronous. Their SDC names equal their port names in every mode. The following table gives the
periods.

=========  ===============================================  ========================  =================
Clock      Function                                         Period in func            Period in shift
=========  ===============================================  ========================  =================
``clk``    compute, 1,597.44 MHz (release 2.0);             626 ps (release 2.0);     10 ns
           1,474.56 MHz (releases 1.0 to 1.4, 3.0)          678 ps (1.0 to 1.4, 3.0)
``hclk``   fabric, 400 MHz                                  2.5 ns                    10 ns
=========  ===============================================  ========================  =================

In mode ``func`` the pin ``scan_en`` is held at 0, and in mode ``shift`` it is held at 1. Setup uncertainty is 20 ps and
hold uncertainty 8 ps on both clocks in both modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
5% OCV derates on cells and nets and 10% on the SRAM macros, whose only timing view is typical.

2.2 Resets
----------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Both are active low and asynchronous at the pins.
Each enters a reset synchronizer of its own domain made of two synchronizing flip-flops, so that both assertion and
release reach the domain's logic synchronously. This avoids an unsynchronized edge reaching the data inputs of
synchronously reset registers, SRAM controls, or the ``layer_ready`` pins of a running neighbour. A reset pulse must last
at least four cycles of its clock, and the clock must run during it.

The compute domain's internal reset is one register stage behind the synchronizer output. Every compute register
takes its reset from the fourth ``clk`` edge that samples ``rst_n`` low through the third that samples it high. The
``layer_ready`` port register takes the synchronizer output directly, so ``layer_ready`` is low after the third edge that
samples ``rst_n`` low. A transfer completed at that third edge is discarded by the reset, together with every buffered
sample. The fabric domain's logic takes its synchronizer output directly, so it is in reset from the third ``hclk`` edge
that samples ``hresetn`` low through the second that samples it high, and the AHB slave serves an address phase sampled
at the third ``hclk`` edge after ``hresetn`` rises.

All flip-flops other than synchronizer stages reset synchronously, because ASAP7 scan flip-flops have no asynchronous
reset. SRAM contents are not reset.

The following table gives what a reset of one domain alone does.

=====================  ===================================================================================================
Reset                  Effect
=====================  ===================================================================================================
Compute (``rst_n``)    Every compute register returns to its reset value: configuration, pointers, pending commands, flags,
                       lag accumulators, weights and the calibration state. ``layer_ready`` is low, ``dac_valid`` and
                       ``dac_data`` are zero. The hold registers are cleared at the first edge of the reset, so every
                       later edge of the reset is unheld and every gated register receives its reset even with
                       ``tx_hold`` high. When a hold register was set before the reset, the first edge of the
                       reset is held, and the gated registers (``dac_data`` among them) take their reset one edge later
                       than the others. An AHB access to any address is answered with ERROR without crossing while the
                       fabric domain sees the compute reset. An access already waiting on the bridge when the compute
                       reset is seen ends with ERROR.
Fabric (``hresetn``)   The AHB slave and the fabric half of the bridge return to idle. The compute domain keeps its
                       configuration and goes on transmitting. The compute half of the bridge is held idle while the
                       fabric reset is seen in the compute domain.
=====================  ===================================================================================================

The fabric domain sees the compute reset through a report that the compute domain holds until the fabric domain has
acknowledged it, a four-phase handshake through two-stage synchronizers, so a compute reset of any length is seen, also
one shorter than an ``hclk`` period. The report rises one ``clk`` edge after the compute registers take their reset. It
falls once its acknowledge has returned and the reset has ended, at the fifth ``clk`` edge that samples ``rst_n`` high at
the earliest, and the fabric domain sees each change two ``hclk`` edges later. A compute reset that comes while the
acknowledge of the last report is still high is reported again. A fabric reset clears the report, and drops one whose
compute reset has already ended.

The bridge's request and acknowledge return to zero, and its held address and data have no reset. The compute half
performs an access only on a request that it has seen low since its own reset ended, and performs it once. An access
cut by either reset therefore completes once or not at all, never twice. A write cut by a compute reset can take
effect after the reset, also when it is answered with ERROR.

3 Transmit hold and frame alignment
===================================

3.1 Frames
----------

Every sample period is a frame of four ``clk`` cycles. The compute domain keeps two frame-phase counters, both cleared by
the compute reset. The reference phase counts every edge. The frame phase counts only unheld edges (section 3.2). A
frame boundary is an unheld edge at which the frame phase steps from 3 to 0. Every per-sample action of the data path
(a word read, a matrix or state switch, a timing-advance step, a probe sample, a new converter set) happens at a fixed
frame phase.

3.2 Hold
--------

``tx_hold`` goes straight into a register beside its pin. That register is replicated in place into four copies, kept by
synthesis, each driving the clock-gate enables of one quadrant of the block. An edge is held when, just before it, a hold
register is high or realignment (below) is pending. Every data-path and correlator register is behind a clock gate whose
enable is low in a held edge, so it keeps its value at every held edge. A hold registered at edge h therefore stops every
such register at edge h+1, and the SRAM enables of the data path drop in the same cycle.

The converter and loopback keep their fixed cadence during a hold, so a hold whose length is not a multiple of four
would move the frame phase against the converter's sample clock and shift the calibrated delay by whole samples.
Realignment prevents this. When the hold register falls while the frame phase differs from the reference phase, the
freeze is extended until the two are equal again, which takes at most three edges. Entry into a hold stays at one edge.
The extension edges are held edges and count as such in every figure.

During a held edge ``layer_ready`` is low, ``dac_data`` keeps its value, ``dac_valid`` is low and a loopback sample is not
taken. ``layer_ready`` is the AND of its port register and the inverses of a hold-register copy and the realignment
register, so it falls in the cycle after the edge that registers the hold and no transfer completes into a frozen input.
This gate is the only logic between a register and a port. The AHB slave, the bridge and the register block keep running.
On release the data path continues from the frozen state, so a hold delays the output stream and changes no sample
value.

3.3 One-shot commands
---------------------

A command that firmware writes while the data path is held (a matrix switch, a state change, a timing-advance step, a
capture or pass start, an accumulator write) is kept pending in the register block. The unit that carries it out
accepts it at an unheld edge, and the register block clears the pending flag at that same edge. Every command therefore
takes effect exactly once, after the release when written during a hold. Status bits show each pending command.

3.4 Hold flag
-------------

Revision 3 adds the sticky flag ``STATUS.HOLD_SEEN``, so that firmware learns whether a hold struck between the start
of a capture, a pass or a delay measurement and the read of its result. ``STATUS.CAPTURE_HELD`` (section 4.7) covers
captures only. Nothing else in the function changes: every sample, count, latency, register and collision outcome is
that of revision 2.

Every held edge (section 3.2) sets the flag. A hold registered at edge h therefore sets it at edge h+1, where the data
path first stands still, and again at every later held edge of that hold, the realignment extension edges included.
The flag is set whether or not transmission is enabled and whether or not a capture or pass runs. Its clearing, its
reading and its outcome against a clear or a compute reset are given in the interface description (Carillon-ULP
Interface, sections 3.5 and 4).

4 Data path
===========

The units are listed in data-flow order. Each is one module in one file, and repeated units are instances of one module.
All values are two's complement unless called unsigned. In every formula below, ``>>>`` is an arithmetic shift right and
``round(v, s)`` is rounding to nearest with ties away from zero, defined as ``(v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s``.
``sat(v, n)`` limits v to the range of an n-bit signed number.

4.1 Layer buffers
-----------------

Each layer has a 256x64 SRAM used as a FIFO of 512 samples, two samples a word (the even-indexed sample in bits 31:0).
A sample is 32 bits with Q in bits 31:16 and I in bits 15:0.

Write side. ``layer_data`` and ``layer_valid`` are registered at the pins. A transfer completes at an edge at which
``layer_valid`` and ``layer_ready`` are both high. Samples are packed in pairs, and a pair is written one edge after it is
complete, or two edges after it when the read side holds the SRAM in that cycle. ``layer_ready`` is low while transmission
is disabled. While it is enabled, the port register of ``layer_ready`` is high after an edge when the samples accepted
before that edge and not read at an earlier boundary, plus one if ``layer_ready`` was high in the cycle before the edge,
number fewer than 444. This keeps the 64 most recently read samples in memory for a backward timing-advance step. A
step enters this count three unheld edges after its boundary, so for those edges the count stands against the pointer
before the step. A buffer therefore never holds more than 511 unread samples.

Fill. The fill of a buffer at a frame boundary B is the number of samples of complete pairs whose second sample was
accepted at least three unheld edges before B, less the samples read. Samples of an incomplete pair are not counted.

Read side. The read side is common to all four layers and has three states.

=========  ===========================================================================================================
State      Behaviour
=========  ===========================================================================================================
Idle       Transmission is disabled (``CTRL.TX_ENABLE`` = 0). The buffers are empty, the pointers and history are
           cleared, and every layer gives zeros. The frame read at the last boundary before the disable reaches the
           data path comes out with its samples or as zeros.
Fill       Every layer gives zeros. At each frame boundary at which the fill of every buffer is at least
           ``START_LEVEL``, the state becomes Run and that boundary reads the first sample.
Run        At each frame boundary B, every buffer gives the sample at the common read pointer, which then advances by
           one. If any buffer has a fill of zero at B, all four are treated as underrun: the pointer stands still, every
           layer gives zeros in that frame, ``STATUS.UNDERRUN`` is set and the state returns to Fill.
=========  ===========================================================================================================

The word that holds the read pointer's sample is read in the cycle after B, in the same cycle for all four buffers, unless
the wrapper already holds that word. In steady state a buffer is therefore read once every eight cycles. The sample
leaves its buffer at the edge three unheld edges after B, which loads it, for all four layers together, into the
precoder's input register. That edge is the start of the latency count of section 4.9.

Timing advance. A step of S samples (``TA_STEP``, signed, -128 to 127) is applied at the first frame boundary in the
Run state after it is written, which may be the boundary at which Fill turns to Run. At that boundary the frame still
reads the sample at the old pointer, and the pointer then moves to old + 1 + S', where S' is S clamped to the range from
-H to F - 1. F is the smallest fill of the four buffers at that boundary. H is the kept history, the smallest of 64, the
number of distinct samples at or behind the one read at that boundary that were read or stepped over since transmission
was enabled, and 512 - U. U is the largest number, over the four buffers, of samples accepted at least two unheld edges
before that boundary less the samples read before it. The last term matters after a backward step, when the write side
may already have overwritten the older words behind the read pointer. When S' differs from S, ``STATUS.TA_CLAMPED`` is
set within two unheld edges after the boundary at which ``STATUS.TA_PENDING`` clears, so firmware judges the clamp from
a later read than the one that first finds ``TA_PENDING`` clear. After a backward step the samples stepped back over
count as not read again, in F and in U. A step written while transmission is disabled is discarded.

4.2 Precoder
------------

The precoder forms the four antenna samples of each frame from the four layer samples.

    ``y[a] = sat(round(sum over l of W[a][l] * x[l], 9), 16)`` for antennas a = 0 to 3,

where ``x[l]`` is layer l's complex sample (Q1.15) and ``W[a][l]`` is a complex weight of 10-bit signed parts (Q1.9). The
complex product is ``(Wr*xr - Wi*xi) + j(Wr*xi + Wi*xr)``, and the sums are exact (29 bits) before rounding. Real and
imaginary parts are rounded and saturated separately. Q1.9 cannot hold +1.0, so unity is written as 511/512, a gain error
of 0.017 dB, and a chain of weight +1 differs from one of -1 by 1/512 in gain.

Layer l is taken in cycle l of the precoder's frame and broadcast to the four antenna complex MACs, whose products are
accumulated in carry-save form, resolved, rounded and saturated. The active matrix is held in 320 weight registers. A
matrix switch (section 7) loads the four table words of the new matrix into a shadow copy and switches the active
matrix at one frame boundary, so a frame never mixes two matrices. The active weights are zero after reset until the
first switch.

4.3 Probe
---------

The probe has two 24-bit phase accumulators. While a calibration sequence runs, both are cleared at its start and each
advances by its frequency word once per frame, so tone k's phase in the t-th probe frame is
``p[k](t) = (t * PROBE_FREQ[k]) mod 2^24``, with t = 0 in the first probe frame, for frequency words that do not change
during the sequence.

One sine table serves both tones. For a phase p, let ``i = p[23:14]``, the quadrant ``q = i[9:8]`` and ``k = i[7:0]``. The
quarter-wave table holds ``T[k] = round(32767 * sin(2 * pi * (2k + 1) / 2048))`` to the nearest integer, for k = 0 to 255.
Then ``sin(p)`` is ``T[k]``, ``T[255-k]``, ``-T[k]`` or ``-T[255-k]`` for q = 0, 1, 2 or 3, and ``cos(p) = sin(p + 2^22)``.
Tone k is ``cos(p[k]) + j sin(p[k])``, and the probe sample is ``((I0 + I1) >>> 1) + j((Q0 + Q1) >>> 1)``, where I and Q
are the tones' parts.

During a calibration sequence (section 7) the probe sample replaces the precoder output of the selected chain
(``CAL_CHAIN``) at the delay-line write, from the first frame after the start is accepted until the capture is done. The
other chains keep their precoder outputs.

4.4 Delay lines
---------------

Each chain has a 256x32 SRAM ring with one write and one read per frame, which gives an integer delay D of 0 to 255
samples. Let n count the frames written since transmission was enabled, from zero, saturating at 255. In frame n the
line writes sample ``x[n]`` and gives ``x[n - D]`` if n is at least D, else zero. A change of D does not clear the count,
so the line continues at once from the history that it holds, and no unwritten word reaches the port. The count is held at
zero while transmission is disabled.

4.5 Farrow interpolators
------------------------

Each chain interpolates over its four most recent delay-line outputs, ``x0`` (newest) to ``x3``, with the fractional
delay ``mu = m / 1024`` (m unsigned, 10 bits). The output lies ``1 + mu`` samples behind ``x0``. Real and imaginary parts
are interpolated alike. The sub-filters use shift-add constants scaled by 6.

    ``C1 = -2*x0 - 3*x1 + 6*x2 - x3``

    ``C2 = 3*x0 - 6*x1 + 3*x2``

    ``C3 = -x0 + 3*x1 - 3*x2 + x3``

The powers of mu, divided by 6, are computed once when a calibration state is applied (section 7), as unsigned Q0.16
numbers with ``K = 10923``:

    ``P1 = (m * K) >> 10``,  ``P2 = (m^2 * K) >> 20``,  ``P3 = (m^3 * K) >> 30``

The three products then run in parallel, and the output is

    ``y = sat(round(x1 * 2^16 + P1*C1 + P2*C2 + P3*C3, 16), 16)``.

With m = 0 the output is ``x1`` exactly. The products and their sum are exact (at most 38 bits).

4.6 Converter output
--------------------

``dac_data`` bits 32n+31 to 32n carry chain n, with Q in the upper half. A new set of four chain samples is loaded at a
frame boundary and held for the whole frame. ``dac_valid`` is high in the cycle after each unheld edge that loads a new
set, and low otherwise, including every held cycle. Sets are loaded at one fixed frame phase in every frame, starting
within eight frames after the compute reset ends, whether or not transmission is enabled.

4.7 Capture
-----------

A calibration sequence captures 512 pairs. The n-th loopback sample taken after the settling count (a sample is taken when
``fb_valid`` is high at an unheld edge) forms pair n together with the selected chain's ``dac_data`` value as the port
shows it at that same edge. Both are rounded to 8 bits with saturation, so +128 becomes +127:
``fb8 = sat(round(fb12, 4), 8)`` and ``tx8 = sat(round(tx16, 8), 8)``. ``fb_data`` holds I in bits 11:0 and Q in bits
23:12. Pair n is stored as ``{fbI, fbQ, txI, txQ}`` (fbI in bits 31:24) in half ``n[0]`` of word ``n >> 1`` of the 256x64
capture memory. A hold that occurs while pairs are being captured sets ``STATUS.CAPTURE_HELD``, because the analog loop
keeps running and the pairs after the release no longer match those before. A hold during the settling frames or after
the 512th pair does not set it.

4.8 Correlator
--------------

A pass computes, for each lag unit j = 0 to LAGS-1 and the lag ``L + j`` (L from ``PASS_CFG``, even, 0 to 510),

    ``R(l) = sum over n = l to 511 of fb[n] * conj(tx[n - l])``,

that is ``Re = sum(fbI*txI + fbQ*txQ)`` and ``Im = sum(fbQ*txI - fbI*txQ)`` over the captured 8-bit pairs, and zero for
a lag above 511. The per-pass partial sums are exact in 27 bits. At the end of the pass each partial is merged into its
40-bit lag accumulator by one shared saturating adder, ``acc = sat(acc + partial, 40)``, or loaded into it
(``acc = partial``) when ``PASS_CFG.CLEAR`` is set. The pass then sets ``STATUS.PASS_DONE``.

A pass replays the capture memory at one sample per cycle. Transmit words (index m) and loopback words (index m + L) are
read in alternate cycles, two samples a word. Each loopback sample is broadcast through a two-level register tree to every
lag unit, and the transmit samples shift through a local delay line from unit to unit, so no wire spans the array. A wider
search is a series of passes over the same capture, each with its own base lag, and firmware reads the accumulators
between passes. Accumulating without clearing serves only repeated captures at the same lags.

The lag accumulators belong to the correlator and are frozen by a hold like every other correlator register. A firmware
write to an accumulator is a one-shot command (section 3.3).

4.9 Latency
-----------

The chains are four instances of the same hardware, and every calibration state and the probe act on all four at one
frame boundary, so latency is identical on all chains. Latency counts unheld edges from the edge at which a sample leaves
its buffer (section 4.1) to the edge at which ``dac_data`` first shows the Farrow output whose ``x1`` is that sample
(m = 0), less 4D. It is at most 32 cycles. The planned pipeline is given below.

=========================================================  ========
Step                                                       Cycles
=========================================================  ========
Layer serialization (layer 3 waits three cycles)           3
Complex multiply, two stages                               2
Carry-save accumulate, resolve, round and saturate         3
Probe select and delay-line write                          1
Delay-line read and register                               2
Farrow window, one sample period                           4
Farrow sub-filters, products, sum and rounding             6
Output register                                            1
Total, planned                                             22
=========================================================  ========

The measured figure is given in the project's README with the run that produced it.

4.10 Clip counters
------------------

Revision 2 adds two counters a chain, so that firmware learns how often each chain is driven into saturation and can
back off its weights. Nothing else in the function changes: the converter samples, the latency and every other register
are those of revision 1.

A precoder result of chain c saturates when ``round(sum over l of W[c][l] * x[l], 9)`` of section 4.2 lies outside
-32,768 to 32,767 in its real part, its imaginary part or both. An interpolator output of chain c saturates when
``round(x1 * 2^16 + P1*C1 + P2*C2 + P3*C3, 16)`` of section 4.5 lies outside that range in either part. A result that
saturates in both parts counts once.

``PRE_CLIP[c]`` counts the saturated precoder results of chain c and ``OUT_CLIP[c]`` the saturated interpolator outputs
of chain c. Every result that the unit registers is judged, whatever produced it, so the following hold.

- Only a result that the unit registers at an unheld edge can count, and it counts once. A hold changes no count.
- A precoder result that the probe replaces at the delay-line write (section 4.3) still counts in ``PRE_CLIP``. An
  interpolator output made from probe samples counts in ``OUT_CLIP`` like any other.
- With transmission disabled, and in the Fill state and an underrun frame, the layers give zeros and no new result
  saturates. Results already in the pipeline when transmission is disabled count as they are registered, and so do
  interpolator outputs made from delay-line samples written before.
- A matrix switch or a state change acts at one frame boundary (sections 4.2 and 6.1). Each frame's results are judged
  with the weights, D and m in force for that frame, so the frames before and after the boundary count alike and no frame
  is left out. An interpolator whose window straddles a change of D or m counts its outputs as they are computed.
- With m = 0 the interpolator output equals ``x1``, which is a 16-bit value, so an interpolator output saturates only with
  m other than 0. A full-scale step overshoots by the Lagrange weights of a fractional delay.

Each counter is 16 bits, unsigned, and stops at 65,535. It increments at the first unheld edge after the edge at which
the saturated result is registered (the precoder's output register, or the interpolator's output register, which drives
``dac_data``). It is cleared by the compute reset and by any write to it, whatever the data. A clearing write at the
edge at which the counter increments leaves the count at 1, so no saturation is lost, as a sticky flag set in the cycle
of its clear stays set. A read returns the count as it stands in the cycle in which the register block takes the access,
without an increment at that edge. The counters are part of the register block, which keeps running during a hold, so
they can be read and cleared while the data path is held.

5 Memories
==========

The eleven SRAMs are the kit's macros, each behind a wrapper module that registers read data and holds it across a
freeze. The following table lists them.

=====================  ================  ==========================================  ==================================
Instance               Macro             Content                                     Access
=====================  ================  ==========================================  ==================================
``u_layer_buf`` x4     fakeram_256x64    512 samples, two a word                     a write at most every two cycles,
                                                                                     a read every eight in steady state
``u_matrix``           fakeram_256x128   64 matrices of four words                   four reads per switch, AHB
``u_delay`` x4         fakeram7_256x32   one sample a word                           one write and one read per frame
``u_cal``              fakeram_256x64    64 states of four words, one a chain        four reads per state change, AHB
``u_capture``          fakeram_256x64    512 pairs, two a word                       one write every eight cycles in a
                                                                                     capture, one read every cycle in a
                                                                                     pass, AHB reads when idle
=====================  ================  ==========================================  ==================================

Every macro is single-port with a registered read of 218 ps and only a typical timing view, so its figures are estimates
and it is timed with a 10% derate. Its output is unknown after any cycle in which its enable was low, so no logic reads it
then. Each wrapper has a read register on the ungated clock that loads only in the cycle after a data-path read. A read
issued at the edge that registers a hold is therefore captured and presented again after the release, and the macro and
its wrapper behave as a memory whose output holds while it is idle. AHB reads have a read register of their own. The data
path has priority on a shared port, and a hold blocks only the data path's requests, so AHB accesses go on during a hold.
The kit's behavioural models OR each write into the old word, so the project's simulations use its own models with plain
writes (tb/models).

From release 3.1 each macro's clock runs only in the cycles of an access. The power report of release 3.0 (run 63) gave
the eleven macros 78.32 of 121.86 mW at the workload, each as its stated 3 mW and about 4.1 mW of its own Liberty power,
and the Liberty view charges the clock pin 1.345 pJ on each edge whether the macro is enabled or not. That is 3.97 mW a
macro at 678 ps. Each wrapper therefore clocks its macro through a clock gate (``u_cg_macro``) that opens in every cycle
in which the macro's ``ce_in`` is high, for the data path and the bus alike, and is closed otherwise. The gate's test
enable is ``scan_en``, as for every other clock gate. The read registers stay on the ungated clock, so a read is
captured in the cycle after it, also at an edge that registers a hold, and AHB accesses go on during a hold. Latency,
counts, registers and collision outcomes are unchanged, and firmware sees no difference. An idle macro keeps its
output, which no logic reads.

The following table gives each macro's access rate at the workload (cycles with ``ce_in`` high over the 29,919 cycles
after reset, make -f tools/checks.mk check-gating) and the saving that it allows, the clock pin's 3.97 mW times the
share of idle cycles.

=====================  ===============  ================  ===================
Instance               Cycles accessed  Access rate (%)   Clock-pin saving (mW)
=====================  ===============  ================  ===================
``u_layer_buf`` x4     6,904 (6,903)    23.08             3.05 each
``u_matrix``           8                0.03              3.97
``u_delay`` x4         14,026           46.88             2.11 each
``u_cal``              8                0.03              3.97
``u_capture``          1,280            4.28              3.80
=====================  ===============  ================  ===================

The saving rests on the Liberty view, whose clock-pin energy is the same enabled or not. A real macro's idle clock
energy is usually lower, so the saving in silicon would be smaller than the figure that sign-off gives.

In shift the gates are open and the macros are clocked as before, with enables that follow the shifted data, so the
macros' content does not survive a scan test.

6 Control
=========

The AHB-Lite slave (``ahb_slave``, on ``hclk``) accepts 32-bit word accesses. The bridge (``reg_bridge``) carries one
access at a time to the compute domain by a four-phase request and acknowledge through two-stage synchronizers
(``sync_2ff``), with held address, data and read data. All registers and tables live in the compute domain, so the
bridge and the two resets are the only crossings. The register block (``regs``) holds the registers of the interface
description and its pending commands. The sequencer (``cal_seq``) applies calibration states and runs the calibration
sequence.

6.1 Calibration state
---------------------

Writing ``STATE_SEL`` with state s reads table entries 4s to 4s+3 (one a chain: D in bits 7:0, m in bits 17:8), computes
P1 to P3 of each chain by a small sequential multiplier, and applies D and the powers to all four chains at one frame
boundary. Until the first state change after reset, D and m are zero.

6.2 Calibration sequence
------------------------

Writing ``CAL_CMD.START_CAPTURE`` starts a sequence. At the first frame boundary after it is accepted, the probe is
cleared and enabled on chain ``CAL_CHAIN``. The sequencer then waits ``CAL_SETTLE`` frames, takes 512 loopback samples as
pairs (section 4.7), disables the probe and sets ``STATUS.CAPTURE_DONE``. Each correlation pass is then started by
``CAL_CMD.START_PASS`` with its base lag and its clear setting in ``PASS_CFG``, and sets ``STATUS.PASS_DONE``.

``CAL_CHAIN`` and ``CAL_SETTLE`` are taken when the capture start is accepted, and ``PASS_CFG`` when the pass start is
accepted. A write of ``PROBE_FREQ0`` or ``PROBE_FREQ1`` acts from the next probe frame.

7 Size
======

LAGS is the sizing parameter, with a range of 8 to 40 (even). It is set to the value whose placed standard-cell count
comes nearest 88,000. The first full syntheses, placed with one flow (run 01 of the project's run records), gave the
counts below (placed standard cells, taps excluded), so LAGS is 20.

======  ====================  ======================
LAGS    Synthesized cells     Placed standard cells
======  ====================  ======================
14      78,776                80,750
20      85,468                87,770
22      87,509                89,700
======  ====================  ======================

A lag unit costs about 1,080 synthesized cells. The fixes of long paths and of the timing-advance history later raised
the count at LAGS = 20 to 90,861 placed cells, and LAGS was kept. The synthesized cell area is about 19,500 um2, about
twice the plan's first estimate, so the outline follows from the scan netlist rather than from that estimate
(section 8).

8 Floorplan
===========

The die is a 3:2 rectangle sized by its starting utilization, counting the standard cells of the scan netlist and the
macros over the core area. The macros are 7,022 um2: six 256x64 at 16.72 x 42 um, one 256x128 at 16.72 x 84 um and
four 256x32 at 8.36 x 42 um. Releases 1.0 to 2.0 share the outline fixed at RTL freeze at 66%. The RTL was first frozen
at commit 4e2ef5b. A failing bench check then led to one change, the history bound of section 4.1 (commit 32e21d1),
which added 293 um2 of cells, and the outline was sized again for that RTL. Release 3.0 is an area derivative of
revision 3 at 678 ps in the smallest outline that closed in trials (section 8.2), at 88%. The table below gives both.

=====================  ====================================================  ====================================================
Outline                Releases 1.0 to 2.0                                   Release 3.0
=====================  ====================================================  ====================================================
Die                    217.89 x 145.26 um (3:2), 31,650.7 um2                188.73 x 125.82 um (3:2), 23,746.0 um2
Core                   216.27 x 144.18 um (3:2)                              187.11 x 124.74 um (3:2)
Starting utilization   66.14%: 13,602 um2 of scan-netlist cells and          88.25%: 13,576 um2 of scan-netlist cells (678 ps)
                       7,022 um2 of SRAMs over 31,182 um2 of core            and 7,022 um2 of SRAMs over 23,340 um2 of core
=====================  ====================================================  ====================================================

The synthesized netlist sets the outline, not the plan's first estimate of about 8,200 um2 of cells (section 7). The zones follow the data flow from west to east.

=========================  =======================================================================================
Zone                       Contents
=========================  =======================================================================================
West                       the four layer buffers in two columns of two, input registers at the layer pins
Centre-west                the precoder and the matrix table, the probe
North, centre and east     the four delay lines, the Farrow units, output registers at the ``dac_`` pins, the register
                           block near the AHB pins, the ``tx_hold`` register at its pin
South, centre and east     the correlator around its broadcast root, the calibration table on the south edge, the
                           capture memory at the east edge beside the ``fb_`` pins
=========================  =======================================================================================

The placement of the signed-off layout (README picture) keeps this order, with two departures chosen by the timing-driven
placer. The correlator fills the south-west quadrant under the layer buffers and the south centre, and the Farrow units
fill the east half to the north and south of the calibration sequencer. A trial on revision 2 that held the 4,846
correlator cells to the south half east of x = 70 um by a placement region left the placed layout 403.9 ps short of the
period at SS, 387.6 ps after global routing, with 296 global-route overflows, because the Farrow units and the delay
lines then lost their room beside the ``dac_`` pins (runs/25_release13.rst). The correlator therefore stays where the
placer puts it.

Every macro faces its pins (left edge, M4) toward the logic that uses them. It lies flush with a core edge, or at least
14 um from the core edge and from its neighbours so that every row gets taps, or abuts a neighbour back to back with both
pin edges facing out. Each pin edge has a halo for the hold buffers that an input may need.

The power grid has M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply stripes, M6 straps and M7 straps,
which are the block's supply pins. M8 and M9 are left to the chip's power grid. The M6 (5.4 um) and M7 (10.8 um)
patterns are centred in the core, so that their first and last pairs stand as far from the core edge on both sides for
any outline. The M5 pattern (5.4 um) starts centred and steps by whole M5 tracks until every strap stands 0.3 um
clear of every SRAM side, because the SRAM grid drops its M4 to M5 vias under a strap that straddles a side. Static IR drop is held to 3% per rail,
with each SRAM taken as 3 mW, with feed points where the chip's M8 straps cross the M7 pins (integration notes). The
sign-off analysis adds the 3 mW to each SRAM's own Liberty power (about 4.1 mW at the workload's activity), so it takes
each SRAM as about 7.1 mW.

The ``clk`` pin is at the centre of the south edge, and its tree is balanced across the whole die with clock wires
estimated on M5. Each clock gate is placed at the mean position of the registers that it clocks before the tree is
built, so that the gated branch is short. The tree is built of BUFx4, BUFx8 and BUFx12 cells sized by their load, LVT
in releases 1.0 to 1.4 and SLVT in releases 2.0 and 3.0, whose tree is about 40 ps shorter, and no later stage changes their Vt;
its leaves aim at 62 ps of slew at SS, about 44 ps at TT against the limit of 60 ps there. The SRAM clock pins hang on
the register tree at least 50 ps earlier than their neighbouring registers at SS, which meets the macros' 50 ps input
hold without delay chains. The macros' view is typical only, so their hold stays 50 ps at FF while the lead shrinks
with the tree to about half. The flow aims at 50 ps on the placement estimate, which the routed layout reads larger
(57 ps at SS and 29 ps at FF against the mean register in release 1.3). Registers at the ports are kept near the mean
clock arrival. The ``hclk`` tree serves only the north strip.

Synthesis gives each enable of the RTL one clock gate, so a gate serves the registers of one enable group, 5 to 68 of
them (42.6 on average, 295 gates), rather than at most 32. Splitting every gate over 32 registers in two, each copy at
the mean place of its half, was tried on revision 2: 543 gates, 49 ps more insertion delay, 8 ps more spread, 747 more
hold buffers and 5 ps less setup slack. The transmit hold's tree has fewer endpoints with the larger groups, so the
gates stay one to an enable group.

The worst setup paths cross two clock gates, and their launch clocks read 11 to 35 ps after the capture clocks. The
real skew between the two registers is only -12 to +13 ps. The rest is the 5% derate on the part of the clock paths
that the two registers do not share, because the tree builder hangs gates that trade data on branches that part 67 to
128 ps down a tree of about 290 ps. Giving each group of gates that share the worst paths a driver of its own regained
9 ps of setup but added 31 ps of insertion delay and 218 hold buffers, so the tree keeps the builder's grouping
(runs/25_release13.rst).

8.1 Spare-cell field
--------------------

The block carries a field of spare cells for a later change in metal alone, with the base layers frozen.
flow/spares.tcl inserts it after global placement and the scan stitch. Every spare is named
``spare_<group>_<kind>_<n>``, where the group is ``d<NNN>`` for a datapath group or ``c<NNN>`` for a control group, and
every later step finds the spares by that prefix. The committed list views/carillon_spares.csv holds each spare of the
final layout with its master, place, orientation and the tie net of each input.

8.1.1 Groups
~~~~~~~~~~~~

Every master is an LVT cell that DONT_USE_CELLS leaves free. The library has no MUX2 cell, so AO22x1 with one of the
group's inverters on its select serves as a mux. XOR2x2 and XNOR2x2 are smaller than the x1 cells and drive twice as
much. The table below gives the cells of each group.

=========  ====================  =========  =========  ==================================================
Kind       Master                Datapath   Control    Use
=========  ====================  =========  =========  ==================================================
inv        INVx2_ASAP7_75t_L     3          2          inversion, the select of a mux
buf        BUFx2_ASAP7_75t_L     1          1          a long wire, a split load
nand2      NAND2x1_ASAP7_75t_L   2          2          enables, decodes
nor2       NOR2x1_ASAP7_75t_L    2          2          enables, decodes
aoi21      AOI21x1_ASAP7_75t_L   1          1          a set or clear term, a gated enable
oai21      OAI21x1_ASAP7_75t_L   1          1          a set or clear term, a gated enable
aoi22      AOI22x1_ASAP7_75t_L   1          1          an inverting mux, a two-term select
oai22      OAI22x1_ASAP7_75t_L   1          1          an inverting mux, a two-term select
xor2       XOR2x2_ASAP7_75t_L    1          0          a sign or parity fix
xnor2      XNOR2x2_ASAP7_75t_L   1          1          a compare bit
ao22       AO22x1_ASAP7_75t_L    2          2          a mux with an inverter, the read-back mux
sdfh       SDFHx1_ASAP7_75t_L    1          3          a pipeline bit, a register or state bit
tielo      TIELOx1_ASAP7_75t_L   1          1          holds every input of the group low
Cells                            18         18
Area                             2.11 um2   2.62 um2
=========  ====================  =========  =========  ==================================================

A datapath change is most often an enable or a select, so those gates make up most of a datapath group. The
register block, the sequencer, the bridge and the AHB slave change by register bits and state, so a control group
holds three flip-flops and two read-back muxes, and a compare bit in place of the XOR2.

8.1.2 Placement
~~~~~~~~~~~~~~~

Datapath groups stand on a checkerboard over the core: rows 12 um apart, groups 24 um apart in a row, and every other
row shifted by 12 um. In Manhattan distance its cells tile the plane, so no point lies more than 12 um from a group,
with half the groups that a square grid of the same reach needs. Control groups are added on the checkerboard of half
that pitch at every site where at least six registers of ``u_regs``, ``u_cal_seq``, ``u_reg_bridge`` or
``u_ahb_slave`` lie within 6 um of it on the global placement, so the field is four times as dense there. A group
keeps 3 um from every SRAM and stays out of the pin-edge halos, and a site that falls there moves by up to half its
pitch. The channels between SRAMs and the rows along their edges can still lie beyond the pitch, so every point of a
2 um grid over the core outside the SRAMs that lies more than 13.5 um from a datapath group gets a datapath group of
its own. Detailed placement then legalizes the groups with the other cells, and in release 3.0 fixes them there.

8.1.3 Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group has one tie-low cell, and its net holds every input of the group, the clock, data, scan-in and scan-enable
pins of the flip-flops included. Outputs are left open. The combinational spares, the tie cells and the tie nets are
dont_touch, so that repair, resizing and buffering leave them alone. The flip-flops are not, because a dont_touch
flip-flop stops the tree builder. Their pins are all on the dont_touch tie nets, so no repair reaches them either.

A spare flip-flop's clock is tied low rather than hung on the tree. It then draws no clock power, loads no leaf and
takes no part in the tree's skew, and the tree builder never sees it. A change moves its ``CLK`` pin from the tie net
onto the nearest leaf net of its clock (a leaf serves registers within about 20 um) and routes the stub from the
leaf's nearest pin on the layers of the change's other nets (section 8.1.7). The spare flip-flops are in no scan chain. The re-stitch behind the tree
(flow/scan_order.tcl), the SRAM clock placement (flow/post_cts.tcl), the floorplan check and the scan shift
simulation leave out every flip-flop named ``spare_``. A flip-flop that a change puts to use is stitched into a chain
on its leaf by that change, as the functional ECO of release 1.2 did, or stays out of scan.

8.1.4 Reach
~~~~~~~~~~~

The pitch follows from what a change can afford in wire. A change through a spare cuts a net near its load, takes the
driver's wire out to the spare and brings the spare's output back, so it adds the spare's delay and twice the distance
to the spare in wire. The flow estimates a signal wire at 32.3 ohm/um and 0.173 fF/um (set_wire_rc of the platform),
between M7 at 12.5 ohm/um and 0.147 fF/um and M2 at 46.2 ohm/um and 0.185 fF/um. At SS an x1 LVT cell adds about
5.1 ps/fF of load (2.6 ps/fF for an x2), so a wire costs 0.89 ps/um behind an x1 driver and 0.45 ps/um behind an x2.
The distributed term (0.5 rcL^2) is 0.4 ps over 12 um and stays below 3 ps up to 30 um, so the load on the drivers
sets the cost. A change that adds one NAND2x1 at distance d adds about 27 ps at 6 um, 38 ps at 12 um and 53 ps at
20 um, and a mux (INVx2 into AO22x1) 51, 62 and 76 ps. A tenth of the 678 ps period (68 ps; 63 ps at 626 ps) is taken as the most that
one change on a path may cost, so a mux must lie within about 15 um, and a single gate within about 27 um. The field
keeps every placed cell within about 15 um of a spare of each kind (section 8.1.5), and the control groups halve the pitch
around the control units.

8.1.5 Figures
~~~~~~~~~~~~~

The figures below were measured on the final layout of release 1.3 with ``make spare-reach`` and ``make spare-table``.
The share counts the spares against every placed standard cell, spares included, and leaves out taps, fill and decap
cells. doc/spares.png (``make spare-picture``) shows the field, and doc/spare_table.rst gives it by master and by the
unit around each group, with leakage at TT.

=======================  ========================================================
Figure                   Value
=======================  ========================================================
Groups                   170: 134 datapath and 36 control
Spare cells              3,060, 242 of them flip-flops
Area                     377.8 um2, 2.67% of 14,169.8 um2 of standard cells
Leakage at TT            3.96 uW
=======================  ========================================================

The reach of each kind is the largest Manhattan distance from a placed cell to the nearest spare of that kind, as the
table below gives with the mean distance.

=======  ======  ==========  =========
Kind     Spares  Reach (um)  Mean (um)
=======  ======  ==========  =========
inv      474     14.3        6.2
buf      170     13.9        6.6
nand2    340     14.4        6.3
nor2     340     13.9        6.3
aoi21    170     14.6        6.6
oai21    170     15.1        6.6
aoi22    170     15.5        6.6
oai22    170     14.0        6.6
xor2     134     14.0        7.0
xnor2    170     14.3        6.6
ao22     340     14.4        6.3
sdfh     242     13.7        6.4
=======  ======  ==========  =========

Release 2.0 places the field by the same rules, with the core's edge rows and columns among the points that the gap
groups must cover: before that, a pocket at the north edge beside the matrix table lay 16.3 um from the nearest spare
buffer. Its field has 171 groups (136 datapath and 35 control) and 3,078 spares, 241 of them flip-flops, and no kind
reaches farther than 15.3 um (``make spare-reach``, run 47k of runs/27_release20.rst).

Release 3.0 keeps the field's pitch, kinds, counts, ties and clock stubs in its smaller core, at 88% starting
utilization. There the legalizations after placement pushed spares up to 4.6 um aside for new buffers, and aoi21 and
oai21 reached 16.0 and 16.1 um from input buffers on the west edge (run 60c of runs/29_release30.rst), so two rules
were added: every spare is fixed (FIRM) once placement has legalized it (flow/lock_spares.tcl), and a gap group goes
where a point lies over 12.5 um from a datapath group, in place of 13.5 um. Its field has 144 groups (108 datapath, 41
of them in gaps, and 36 control) and 2,592 spares, 216 of them flip-flops, 322.8 um2 or 2.26% of 14,301 um2 of
standard cells, and no kind reaches farther than 14.8 um (``make check-spares``, run 63).

Release 3.1 places the field by release 3.0's rules in the same core. With fewer hold buffers it has 140 groups (108
datapath and 32 control) and 2,520 spares, 204 of them flip-flops, 312.3 um2 or 2.24% of 13,957.5 um2 of standard
cells, and no kind reaches farther than 15.0 um (``make check-spares``, run 70 of runs/30_release31.rst). Release 3.2
has 142 groups and 2,556 spares, 210 of them flip-flops, 317.6 um2 or 2.24% of 14,168.9 um2 of standard cells, and no
kind reaches farther than 14.6 um (run 75 of runs/31_release32.rst).

``make check-spares`` holds the final layout to views/carillon_spares.csv. It fails when a spare is missing, added,
resized, flipped, moved at all against the list or more than 5 um since placement, when an input is off its tie net,
when an output drives anything and when a kind reaches farther than 15.5 um at the reach table's precision of 0.1 um
(release 1.3's aoi22 reaches 15.525 um).

8.1.6 Changes in metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later release that changes the function in metal alone keeps every cell of this layout where it stands, fill,
decap and tap cells included, and its sign-off keeps ``base_layers`` with the pins, pin order and outline under
[frozen]. Such a change may use the following:

* any spare of views/carillon_spares.csv, with its inputs moved from the group's tie net to signal nets and its
  output joined to the loads that it takes over,
* the tie-low cell of each group for inputs that stay low, and a spare inverter for an input that must be high,
* a spare flip-flop's ``CLK`` moved from its tie net to the nearest leaf net of its clock, and its ``SI`` and ``SE``
  joined into the chain of that leaf or kept tied,
* new wires and vias on M1 to M7 between existing pins, and cuts of existing nets.

It may not add, remove, move, flip or resize a cell, swap a cell to another Vt (the implant is a base layer), or touch
M8 and M9, which belong to the chip.

8.1.7 Revision 3 in metal
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 carries revision 3 (section 3.4) on the base layers of release 1.3. ``make start`` rebuilds release 1.3
from commit 9006ee4 and checks its final DEF against the signed-off one, and ``make metal`` puts the change of
flow/revision3.change into that layout. The change reads as a netlist of spare gates. Each pin of a gate joins a new
net, a net of release 1.3 that carries a named function of its registers, the net that a cut pin leaves, or a leaf of
a clock. scripts/metal_change.py finds the nets that carry a signal's function on 8,192 random patterns of the
register outputs, biased so that every function is often true, and takes the nearest to the gate of those that the
SAT solver proves equal to the function on the net's whole cone. A pattern match alone is not enough: the first net
that matched the inverse of the compute reset also falls at some clip-counter writes, and in the gate simulation it
cleared ``HOLD_SEEN`` (runs/26_release14.rst). The script takes the free spares nearest the cut pins and the nearest
leaf that the clock reaches through buffers alone, and writes the resolved change to
build/carillon/metal/change.txt.

The table below gives the gates as the flow resolved them on release 1.3. All nine spares belong to control group
c069 at (117.8, 81.5) um, which lies among the register block's registers.

================  ======  ====================  ========================================================================
Gate              Kind    Spare                 Pins
================  ======  ====================  ========================================================================
hold_seen         sdfh    spare_c069_sdfh_1     CLK = clk leaf, D = hold_seen_next, QN = hold_seen_n (``HOLD_SEEN``)
hold_seen_true    inv     spare_c069_inv_0      A = hold_seen_n, Y = hold_seen
hold_kept         aoi21   spare_c069_aoi21_0    A1 = status_write, A2 = wdata5, B = hold_seen_n, Y = hold_kept
hold_next_n       oai21   spare_c069_oai21_0    A1 = held, A2 = hold_kept, B = compute_run_n, Y = hold_seen_next_n
hold_next         inv     spare_c069_inv_1      A = hold_seen_next_n, Y = hold_seen_next
status_read       nor2    spare_c069_nor2_1     A = start_base_n, B = status_addr_n, Y = status_read
read_bit5         ao22    spare_c069_ao22_0     A1 = status_read, A2 = hold_seen, B1 = B2 = old ``rdata_q[5]`` input
info_read_high    nor2    spare_c069_nor2_0     A = start_base_n, B = high_pair_n, Y = info_read_high
read_bit8         ao22    spare_c069_ao22_1     A1 = info_read_high, A2 = low_pair_zero, B1 = B2 = old ``rdata_q[8]`` input
================  ======  ====================  ========================================================================

The register takes ``(hold_seen & ~clear | held) & ~rst`` at every edge, where the clear is a write of 1 to
``STATUS`` bit 5. ``read_bit5`` adds ``HOLD_SEEN`` to the read data of ``STATUS``, and ``read_bit8`` sets bit 8 of
``INFO``, which turns its revision field from 2 into 3. The data pins of ``u_regs.rdata_q[5]`` and
``u_regs.rdata_q[8]`` are cut from their nets and joined to the outputs of ``read_bit5`` and ``read_bit8``.
The next table gives each signal that the gates read, as the RTL of revision 2 forms it, and the net of release 1.3
that carries it.

================  ==============================================================  ===============
Signal            Function                                                        Net
================  ==============================================================  ===============
start_base_n      not (``start`` and ``in_base``)                                  ``_041648_``
status_addr_n     not (address bits 5:2 = 0xB)                                     ``_041647_``
high_pair_n       not (address bits 5 and 4)                                       ``_041335_``
low_pair_zero     address bits 3 and 2 both 0                                      ``_041632_``
status_write      a register write to ``STATUS``                                   ``_062370_``
wdata5            write data bit 5                                                 ``net1151``
held              ``hold_q[1]`` or ``realign_q`` (the held edge of the register   ``net2443``
                  block's quadrant)
compute_run_n     not the compute reset                                            ``net3485``
================  ==============================================================  ===============

The clock of ``HOLD_SEEN`` is ``clknet_leaf_167_clk``. Its BUFx4 stands 1.7 um from the flip-flop, and the path
from the ``clk`` pin to it holds five more buffers and no clock gate, so no hold closes the leaf. The leaf also
clocks registers of the register block, which run at every edge because they clear pending commands at held edges. Its
driver's delay rose from 39.4 to 40.6 ps at SS with the added load. The bench's ``HOLD_SEEN`` tests pass in the
sign-off's gate simulation of the final netlist, which shows the bit set during a hold at gate level.

``HOLD_SEEN`` stays out of scan, and its ``SI`` and ``SE`` stay on the group's tie net. Joining a chain would have
moved the scan-in pin of a chain register and added a load to the ``scan_en`` tree, and scan still observes the read
gates through ``rdata_q[5]`` and ``rdata_q[8]``, which are in chains. The block keeps its 16 chains, 15 on ``clk``
with 926 or 927 registers and one on ``hclk`` with 101. Scan can't set ``HOLD_SEEN``, so the stuck-at faults of the
flip-flop, of ``hold_kept``, ``hold_next_n``, ``hold_next`` and ``hold_seen_true``, and of ``read_bit5``'s ``A2``
pin are left to the functional test. No ATPG was run on either release.

The router routes the change's nets in a scratch design in which every other wire and via of the block is held as a
fixed shape (flow/metal_route.tcl). A net of release 1.3 that the change taps gets a branch from its pin nearest the
new loads, and the wiring around that pin is cleared for the branch's access and put back at the splice, which judges
a wire of another routed net near it as a violation and starts that branch from the next pin. Wiring that only served
a pin that leaves its net goes, together with the dead ends that it leaves on M1 to M3. The change uses M2 and M3
(``METAL_LAYERS``), so the masks of M1 (the enclosures of the new vias on the pins), V1, M2, V2 and M3 change. Every
other layer and every base layer is held by the sign-off's [frozen] table. The 21 nets that the change touches are
rerouted (9 new, 11 tapped and the group's tie net), and no other net is.

The sign-off's equivalence check compares the final netlist with release 1.3's synthesized netlist carrying the same
nine gates (build/carillon/synth.v, which ``make metal`` writes), because a fresh synthesis of revision 3 builds the
precoder's products otherwise. ``make equiv`` proves the final netlist equal to revision 3's RTL, with the stages of
revision 3's synthesis as hints and the ``HOLD_SEEN`` spare named after ``u_regs.hold_seen_q`` in the prover's copy.

The reach of section 8.1.4 is taken from each used spare to the driver of each of its input nets and to the farthest
load of each output net. All lie within 15 um but one: ``hold_kept`` takes the write data bit from a driver 16.8 um
away, the nearest net that carries it, and its path has 142.6 ps of setup slack at SS. The 3,051 free spares keep the
reach of each kind within 0.1 um of section 8.1.5. Figures of the release are in runs/26_release14.rst.

8.2 Release 3.0's outline
-------------------------

Release 3.0 keeps revision 3's function and the 678 ps period, and takes the smallest outline that closes. The outline
was chosen from trial floorplans of the 678 ps scan netlist before the full run, by one rule: the smallest trial that
global-routes with no overflow and whose placed setup slack at SS lies within 5% of the period (-33.9 ps). Each trial
(``make trials``) sizes a 3:2 outline at its starting utilization, arranges the macros as above, maps the ports and
builds the grid, and takes the design through placement with the spare field and scan, the clock tree, hold repair and
global routing. Its placement density stands ten and a half points over its standard-cell density outside the macros,
as the 66% outline's did. The trials ran at 70, 73, 76 and 79%, and then at 82, 85 and 88% when those showed room.
doc/releases.rst (section 7) gives their figures, and runs/29_release30.rst the runs.

In the trials of run 59 every outline global-routed with no overflow left but 73%, which kept one gcell edge over
capacity after rerouting and placed at -39.9 ps, beyond the 5%; every other trial placed between -19.5 and +31.5 ps and
meets the rule. The busiest layer stays M4, whose use grows from 29% at 70% to 39% at 88%, far below its capacity: the
block is limited neither by routing nor by timing at these densities. The macro arrangement along the data flow sets the
smallest outline: the west channel, the layer-buffer pair, the precoder's 38 um, the matrix table, the 14 um gap, the
delay lines and the east channel need 185.6 um of core width, which k = 231 (88%, 187.11 um) still gives and the next
three-point step, 91% (k = 227, 183.87 um), does not. The outline is therefore 88%, k = 231: a die of 188.73 x 125.82
um, 23,746 um2, 25.0% under the 31,651 um2 of releases 1.x and 2.0 and 16.6% under the bar of 28,486 um2.

The ports keep release 2.0's edges and order (interface description, section 5.14). Each port's place along its edge
is mapped from release 2.0's abstract, piecewise between the edge's ends, the ends of the macros flush with that edge,
a third of the north edge, where ``tx_hold`` stays, and the centre of the south edge, where ``clk`` stays. The ports of
the west edge therefore move with its length, the loopback pins keep their height above the capture memory, and the
AHB pins stay over the precoder, between ``tx_hold`` and the matrix table.

9 Timing budgets
================

The 678 ps period leaves about 500 ps of logic and wire per stage at SS (the 626 ps period about 450 ps), and 490 ps
for a path that crosses the die, after about
90 ps of scan flip-flop clock-to-output with derate, 24 ps of setup, 20 ps of uncertainty, clock OCV and the 5% derate.
Every port except ``layer_ready`` (section 3.2) and the AHB control inputs (interface description, section 2) is
registered at the pin with no logic between, because the 270 to 370 ps port budgets leave only about 300 ps for the pin
wire. A read from an SRAM (240 ps with derate) lands in a register at the macro's pins. The hold tree has one full cycle
from its registers to the farthest clock-gate enable, less the gate's earlier clock.

The bridge's held data and its synchronizer inputs are bounded by set_max_delay -ignore_clock_latency of one compute
period, with set_false_path -hold, and no clock group is declared. The held data is stable for at least two cycles of
the receiving clock before the synchronized request or acknowledge that qualifies it, which assertions in the bridge
check in every simulation.

9.1 The 1,597.44 MHz grade
--------------------------

Release 2.0 builds revision 3 anew at 626 ps in the slot of releases 1.1 to 1.4, with no pipeline stage added, no
latency changed and no multicycle path. This plan was written after three readings (runs/27_release20.rst):

* Release 1.4's routed layout timed by the sign-off at 626 ps (run m626): setup -36.1 ps at SS in func, 3,455 of
  28,967 endpoints failing, 62.46 ns of negative slack in all. The release was closed at 678 ps with the recovery
  stages working every path down to their 20 ps guard, so the whole wall of endpoints near +16 ps falls 52 ps.
* The unchanged flow with the constraints at 626 ps (trial t1): -17.2 ps on the placement with ideal clocks,
  -30.2 ps behind the tree (997 failing), -39.3 ps at global route, -21.7 ps routed and -19.7 ps after the ECO round
  (527 failing). The worst paths are Farrow, precoder and correlator products and sums, 10 to 18 cells deep, every cell
  LVT, whose launch clocks arrive later than their capture clocks (section 8).
* The floorplan's repair, timed on wire-load models, gave 21,271 cells another Vt and took the SLVT share from 21.3%
  of synthesis to 2.05%, and ``place.tcl`` keeps each cell's Vt in the later repairs, so no later stage had Vt as a
  lever.

The levers follow, each with the paths it serves, the gain expected and the stage at which it is judged; the last
column gives the gain measured at that stage (runs/27_release20.rst).

==  =================================  ==============================  ==========  =======================  =============================
#   Lever                              Paths served                    Expected    Judged                   Measured
==  =================================  ==============================  ==========  =======================  =============================
1   SLVT clock tree (BUFx4, BUFx8,     late launch: the 5% derate on   10-15 ps    behind the tree          -30.2 to -13.3 ps (run 47d)
    BUFx12 SLVT)                       branches the two registers do
                                       not share
2   Useful skew of the tree builder    logic depth, by a later         a few ps    behind the tree          0 ps, not taken (run 47c)
    (capture side, 20 ps)              capture clock
3   Scripted SLVT stage, ranked by     logic depth: LVT cells on the   the rest,   behind the tree, at      -40.1 to +10.0 ps (run 47k)
    slack gained per leakage added     failing paths                   to >= 0     global route, ECO round
4   Guards: downsizing 10 ps, leakage  the wall of endpoints at the    wall to     routed, sign-off         wall +16 to +5 ps (run 47l)
    stage 5 ps                         recovery guard                  about 5 ps
5   RTL restructuring                  only paths that a report shows  --          --                       none needed
                                       no physical lever closes
6   Macro moves                        only paths that a report shows  --          --                       none needed
                                       through an SRAM
==  =================================  ==============================  ==========  =======================  =============================

The SLVT share stays under a fifth of the cells, five points within the limit, and standard-cell leakage at TT is
reported against release 1.3's 175.8 uW. Hold stays at its margins: each SLVT stage keeps hold at every corner at its
value before or the hold margin. The spare field keeps its design (section 8.1), and the port budgets keep their
values in ps.

10 Test
=======

Sixteen scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) hold every flip-flop except the synchronizer and
reset-synchronizer stages, and no chain mixes the two clock domains. Flip-flops are swapped to scan flip-flops after the
floorplan and stitched by location after global placement. Once the clock tree is built, and before any repair, every
chain is stitched again along the tree. The flip-flops on one leaf net of the tree follow each other, the leaves below
one clock gate follow each other, and a chain leaves the flip-flops of each gate once. Each domain keeps its chains and
ports, and its chains differ in length by at most one flip-flop. A hop between two flip-flops on one leaf shares their
whole clock path, so it needs no hold buffer. The ASAP7 scan flip-flop has only an inverted output, so chains invert.
Clock gates take ``scan_en`` as their test enable. In releases 2.0 and 3.0, built anew from revision 3, ``HOLD_SEEN`` is
a synthesized register like any other and joins a chain: 15 chains of 927 flip-flops on ``clk`` and one of 101 on
``hclk``, shifted at 100 MHz (make -f tools/checks.mk check-scan, runs/27_release20.rst and runs/29_release30.rst).

From release 3.1 the SRAMs' clock gates also take ``scan_en`` as their test enable, so shift and capture clock the
macros, whose enables then follow the scan data. SRAM content does not survive a scan test.

The SRAM clock gates have checks of their own. The gating check (``make -f tools/checks.mk check-gating``, on the RTL
and with ``GATING_NETLIST`` on the final netlist) binds a probe to the macro models and fails when a macro's clock pin
misses a rising edge in a cycle in which its ``ce_in`` is high, or has one in another cycle with ``scan_en`` low, over
the workload run. It fails on tests/faults/gate_closed_on_bus_reads.patch, which shuts the 64-bit wrapper's gate on bus
reads. The unit bench tests/gate_unit_tb.sv (``check-gate-unit``) drives each wrapper alone with random data-path and
bus traffic and holds, and checks the same rule and the read data in every cycle. ``gate-mutants`` runs one mutant for
each term of the three gate enables against the bench runs, the gating check and the unit bench (runs/30_release31.rst,
section 5). ``bench-periods-netlist`` runs every bench run on the final netlist at 0.678 and 0.626 ns.

Release 1.2 adds its 140 flip-flops by an ECO on the routed layout of release 1.1, whose chains stay as they were. Each
chain of ``clk`` takes a quota of them, so that the chains still differ by at most one flip-flop. A new flip-flop goes
just ahead of a flip-flop of a chain with quota on its own clock leaf, and the rest join the ends of the other chains,
a leaf at a time, behind a buffer at each end of the long hop.

The sustained-workload run of the bench (``+test=workload``) prints the figures below, which the specification bounds.

==============================================  ===========================================================  ========
Figure line                                     Meaning                                                      Bound
==============================================  ===========================================================  ========
``FIGURE sample_interval_cycles N``             longest interval between consecutive sets on any chain over  at most 4
                                                the sustained window, in unheld edges
``FIGURE latency_cycles N``                     latency of section 4.9 on the slowest chain                  at most 32
``FIGURE latency_spread_cycles N``              slowest chain's latency less the fastest's                   exactly 0
``FIGURE hold_response_cycles N``               edges from the one that registers ``tx_hold`` to the first   exactly 1
                                                at which the outputs stand still, worst case
==============================================  ===========================================================  ========
