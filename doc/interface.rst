..
   ==========================================================================
   interface.rst                    Carillon-ULP ports and registers
   ==========================================================================

###########################
Carillon-ULP Interface
###########################

1 Ports
=======

The block has the ports below. Layer n of ``layer_data`` and chain n of ``dac_data`` occupy bits 32n+31 to 32n, with Q
in the upper half. Budgets are the time that the outside uses of the period, counted from the mean clock arrival at the
block's registers.

========================  =====  =====  ======  ===========  ===================================================
Port                      Dir    Width  Clock   Budget       Function
========================  =====  =====  ======  ===========  ===================================================
``clk``                   in     1                           compute clock, pin at the centre of the south edge
``rst_n``                 in     1      async                compute reset, active low (south)
``layer_data``            in     128    clk     300 ps       four layer samples (west)
``layer_valid``           in     4      clk     300 ps       a sample is offered on layer n
``layer_ready``           out    4      clk     300 ps       layer n accepts a sample at this edge
``dac_data``              out    128    clk     270 ps       four chain samples (east)
``dac_valid``             out    1      clk     270 ps       first cycle of a new set
``fb_data``               in     24     clk     340 ps       loopback sample, I in 11:0, Q in 23:12 (east)
``fb_valid``              in     1      clk     340 ps       a loopback sample is present
``tx_hold``               in     1      clk     370 ps       transmit hold from the slot timer (north)
``hclk``                  in     1                           fabric clock (north)
``hresetn``               in     1      async                fabric reset, active low (north)
``ahb_hsel``              in     1      hclk    1.25 ns      AHB-Lite slave select (north)
``ahb_haddr``             in     16     hclk    1.25 ns      byte address
``ahb_htrans``            in     2      hclk    1.25 ns      transfer type
``ahb_hwrite``            in     1      hclk    1.25 ns      write
``ahb_hsize``             in     3      hclk    1.25 ns      size, only 2 (word) is accepted
``ahb_hwdata``            in     32     hclk    1.25 ns      write data
``ahb_hready``            in     1      hclk    1.25 ns      bus ready
``ahb_hrdata``            out    32     hclk    1.25 ns      read data
``ahb_hreadyout``         out    1      hclk    1.25 ns      slave ready
``ahb_hresp``             out    1      hclk    1.25 ns      ERROR response
``scan_en``               in     1      both    3.0 ns       scan shift enable (south)
``scan_in``               in     16     both    3.0 ns       scan chain inputs
``scan_out``              out    16     both    3.0 ns       scan chain outputs, zero in the RTL
========================  =====  =====  ======  ===========  ===================================================

A layer link accepts at most one sample per cycle while ``layer_ready`` is high. The converter sees a new set of four
chain samples every four unheld cycles, held for the whole frame, and ``dac_valid`` is high in the first cycle of each new
set. The loopback delivers one sample per frame, marked by ``fb_valid``.

2 AHB-Lite slave
================

The slave decodes ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` straight into its ``ahb_hreadyout`` register, so that
the data phase of every access that crosses starts with a wait state, while IDLE and BUSY transfers get a zero-wait OKAY
response. ``ahb_hreadyout`` is high when idle. Every access to a register or table crosses to the compute domain, and
``ahb_hreadyout`` is low until its response.

The following table gives the response to each kind of access. An ERROR response takes two cycles, as AHB-Lite requires.

=========================================================  =================================================
Access                                                     Response
=========================================================  =================================================
IDLE or BUSY transfer, or ``ahb_hsel`` low                 OKAY, no wait state
``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0    ERROR, no crossing
Any access while the fabric domain sees the compute reset  ERROR, no crossing
Access waiting on the bridge when the compute reset is     ERROR
seen
Address outside the map of section 3                       ERROR, after crossing
Write to a read-only register or to the capture memory     ERROR, after crossing
Capture memory access during a capture or a pass           ERROR, after crossing
``CAL_CMD`` write while the sequencer is busy, or with     ERROR, after crossing, nothing starts
both start bits set
``TA_STEP`` write while a step is pending                  ERROR, after crossing, the new step is dropped
Accumulator low-word write while a pass runs               ERROR, after crossing
Other accesses                                             OKAY after crossing
=========================================================  =================================================

A capture or a pass runs from the compute edge that accepts its start, so an access that the register block takes at
that edge is answered as one during the capture or the pass. The bridge carries one access at a time, so accesses
complete in bus order. During a transmit hold the slave, the
bridge and the register block keep running, and every access completes as usual. Every access is answered within 16
cycles of ``hclk``, except a second accumulator write during a hold, which waits until the first is applied after the
release.

3 Register map
==============

All registers are 32 bits. Bits not listed read as zero and ignore writes. Reset values are those after a compute reset.
The following table gives the map.

============  ================  ======  ==========  =========================================================
Offset        Name              Access  Reset       Fields
============  ================  ======  ==========  =========================================================
0x000         ``CTRL``          RW      0           0: TX_ENABLE
0x004         ``START_LEVEL``   RW      32          8:0: fill that starts reading (2 to 440)
0x008         ``MATRIX_SEL``    RW      0           5:0: matrix to switch to; a write is a command
0x00C         ``STATE_SEL``     RW      0           5:0: calibration state to apply; a write is a command
0x010         ``TA_STEP``       RW      0           7:0: signed step in samples; a write is a command; reads the
                                                    last value written with OKAY; a write refused with ERROR is
                                                    not stored
0x014         ``PROBE_FREQ0``   RW      0           23:0: tone 0 phase increment per frame
0x018         ``PROBE_FREQ1``   RW      0           23:0: tone 1 phase increment per frame
0x01C         ``CAL_CHAIN``     RW      0           1:0: chain that the probe replaces and the capture pairs
0x020         ``CAL_SETTLE``    RW      0           15:0: frames from probe start to the first captured pair
0x024         ``PASS_CFG``      RW      0           8:1: base lag L / 2 (L = bits 8:0, bit 0 reads 0); 16: CLEAR
0x028         ``CAL_CMD``       W       0           0: START_CAPTURE, 1: START_PASS; reads zero
0x02C         ``STATUS``        RW1C    0           sticky, write 1 to clear: 0 UNDERRUN, 1 TA_CLAMPED,
                                                    2 CAPTURE_DONE, 3 PASS_DONE, 4 CAPTURE_HELD,
                                                    5 HOLD_SEEN (3.5).
                                                    Read only: 8 RUNNING (the read side is in Run),
                                                    9 CAPTURE_BUSY, 10 PASS_BUSY, 11 MATRIX_PENDING,
                                                    12 STATE_PENDING, 13 TA_PENDING, 14 ACC_PENDING,
                                                    15 CMD_PENDING (capture or pass start).
                                                    CAPTURE_BUSY and PASS_BUSY are set from the
                                                    acceptance of their start; before it CMD_PENDING
                                                    shows the start.
0x030         ``INFO``          R       LAGS        7:0: LAGS, 15:8: 3 (revision, 3.6)
0x034         ``ACTIVE``        R       0           5:0: active matrix, 13:8: active calibration state
0x040 + 4c    ``PRE_CLIP[c]``   RWC     0           15:0: saturated precoder results of chain c (3.4)
0x050 + 4c    ``OUT_CLIP[c]``   RWC     0           15:0: saturated interpolator outputs of chain c (3.4)
0x400 + 16j   ``ACC_RE_LO[j]``  RW      0           lag unit j, real accumulator bits 31:0
0x404 + 16j   ``ACC_RE_HI[j]``  RW      0           bits 39:32, sign-extended to 32 bits
0x408 + 16j   ``ACC_IM_LO[j]``  RW      0           imaginary accumulator bits 31:0
0x40C + 16j   ``ACC_IM_HI[j]``  RW      0           bits 39:32, sign-extended
0x800 + 4e    ``CAL[e]``        RW      memory      calibration entry e = 4s + c: 7:0 D, 17:8 m
0x1000 + 4n   ``CAPTURE[n]``    R       memory      pair n: 31:24 fbI, 23:16 fbQ, 15:8 txI, 7:0 txQ
0x2000 + 16e  ``MATRIX[e]``     RW      memory      matrix entry e = 4m + l, four words (section 3.3)
+ 4k
============  ================  ======  ==========  =========================================================

Accumulators exist for j = 0 to LAGS-1, clip counters for c = 0 to 3, and ``CAL``, ``CAPTURE`` and ``MATRIX`` for e up
to 255 and n up to 511. RWC is read, and cleared by a write of any data. Offsets 0x038, 0x03C and 0x060 to 0x3FC are
outside the map.

3.1 Commands
------------

``MATRIX_SEL``, ``STATE_SEL``, ``TA_STEP``, ``CAL_CMD`` and the accumulator low words are commands (specification,
section 3.3). A command written during a hold is pending until the first unheld edge at which its unit accepts it, and
takes effect exactly once. A second write of ``MATRIX_SEL`` or ``STATE_SEL`` while the first is pending replaces its value,
and only the last takes effect. A write of ``MATRIX_SEL`` or ``STATE_SEL`` while an accepted switch or state change is
still in progress stays pending until that one is applied. ``ACTIVE`` shows the matrix and state in force.

A matrix switch reads the four entries 4m to 4m+3 and switches all weights at one frame boundary, within 16 frames of
acceptance. A state change applies D and m of all four chains at one frame boundary, within 64 frames of acceptance.

3.2 Accumulators
----------------

Reading a low word returns bits 31:0 of the accumulator and captures bits 39:32 for the next read of its high word,
which returns them sign-extended. Every accumulator, real and imaginary part of each lag, keeps a captured part of its
own, so the two reads give one 40-bit value even when a pass merges or another accumulator is read between them. A
high-word read with no low-word read of that accumulator since the compute reset returns bits 39:32 as they stand. Writing any high word stores bits 7:0 of the data as the staged upper part, one for
all accumulators, which each later low-word write uses. Writing a low word is a command that sets the accumulator to
``{staged, data}``, which is how firmware clears or presets it. A high-word write stages its bits also while a pass
runs. A read of an accumulator whose write is pending returns the written value.

3.3 Tables
----------

Matrix entry e holds the weights ``W[a][l]`` of layer column l of matrix m (e = 4m + l) for antennas a = 0 to 3, 20 bits
each: antenna a's I part in bits 20a+9 to 20a and its Q part in bits 20a+19 to 20a+10. Word k = 0 is bits 31:0, k = 1 is
bits 63:32 and k = 2 is bits 79:64 in its bits 15:0. Writes of words 0 and 1 are staged, and a write of word 2 writes the
entry with the staged words. Word 3 reads zero and ignores writes. A read of any word reads the entry from the memory.

Calibration entry e = 4s + c holds chain c's integer delay D (bits 7:0) and fractional delay m (bits 17:8) of state s.
The capture memory is read only.

3.4 Clip counters
-----------------

``PRE_CLIP[c]`` counts the precoder results of chain c that saturated in I or Q, and ``OUT_CLIP[c]`` the interpolator
outputs of chain c that did, one count a sample (specification, section 4.10). Each counts only at unheld edges, stops at
65,535, and is cleared by the compute reset and by any write to it, whatever the data. A counter increments at the first
unheld edge after the edge that registers the saturated result. A read returns the count as it stands in the cycle in
which the register block takes the access, so an increment at that edge shows in the next read.

3.5 Hold flag
-------------

``STATUS.HOLD_SEEN`` is set at every held edge (specification, section 3.4). It is cleared by a write of 1 to bit 5,
like bits 4:0, and by the compute reset. A read returns the flag as it stands in the cycle in which the
register block takes the access, and never clears it. Firmware clears the flag before it starts a capture, a pass or a
delay measurement and reads it with the result, so a 1 shows that a hold struck in between.

3.6 Revisions
-------------

Firmware tells the revisions apart by ``INFO`` bits 15:8. Releases 1.0 and 1.1 carry revision 1, releases 1.2 and 1.3
carry revision 2, and release 1.4 carries revision 3. The following table gives what each revision reads there and how
its registers differ.

========  ==============  ====================================================================================
Revision  ``INFO`` 15:8   Registers
========  ==============  ====================================================================================
1         1               no clip counters: 0x040 to 0x05C lie outside the map and are answered with ERROR;
                          ``STATUS`` bit 5 reads 0 and ignores writes
2         2               adds ``PRE_CLIP[c]`` and ``OUT_CLIP[c]`` (3.4); ``STATUS`` bit 5 reads 0 and ignores
                          writes
3         3               adds ``STATUS.HOLD_SEEN`` (3.5); every other register is that of revision 2
========  ==============  ====================================================================================

A ``STATUS`` bit 5 of 0 on revision 1 or 2 says nothing about holds, so firmware checks the revision before it relies
on the flag.

4 Requests that meet on one resource
====================================

The following table gives the outcome wherever two requests can meet.

==================================================  ==============================================================
Requests                                            Outcome
==================================================  ==============================================================
AHB and a matrix switch on the matrix table         The switch has priority; the AHB access waits at most four
                                                    compute cycles and then completes.
AHB and a state change on the calibration table     As above.
AHB and a capture or a pass on the capture memory   ERROR for the AHB access; the capture or pass goes on.
AHB table access during a hold                      Completes as usual; the hold blocks only data-path requests.
AHB register write during a hold                    The register is written; a command stays pending (3.1).
                                                    ``CTRL.TX_ENABLE`` reaches the data path at its first unheld
                                                    edge, so a disable and an enable within one hold leave the
                                                    read side as it was.
AHB access during a compute reset                   ERROR, no crossing (section 2).
AHB access during a fabric reset                    No access can start.
Compute reset during a crossing access              ERROR for the access; a write is performed once or not at all,
                                                    and can take effect after the reset, also when it is answered
                                                    with ERROR.
Fabric reset during a crossing access               The access is performed once or not at all, and the bus is
                                                    reset.
Matrix switch and a hold                            The switch waits; its reads resume after the release.
Timing-advance step and an underrun                 The step stays pending until the next Run boundary.
Timing-advance step with transmission disabled      Discarded.
Accumulator write and a pass                        ERROR for a low-word write (section 2); a high-word write stages
                                                    its bits (3.2).
Capture start and a running capture or pass         ERROR, nothing starts.
Pass start before any capture                       The pass runs on the memory as it is.
Hold during a capture                               ``STATUS.CAPTURE_HELD`` is set at the edge after the first
                                                    held edge of a hold that counts (specification, section 4.7);
                                                    capturing resumes after the release.
Hold and a word read of any SRAM                    The read is captured by the wrapper and presented after the
                                                    release.
Clip counter write and its increment at one edge    The count is 1 after that edge: the write clears and the
                                                    increment is kept.
Clip counter read and an increment at the edge      The read returns the count before the increment, which shows
that takes the read                                 in the next read.
Clip counter at 65,535 and an increment             The count stays at 65,535.
Clip counter write or read during a hold            Completes as usual: the write clears, the read returns the
                                                    count, and no count changes at a held edge. A result
                                                    registered at the last unheld edge before the hold counts at
                                                    the first unheld edge after it.
Compute reset while counting                        Every counter is 0 from the first edge of the reset; the first
                                                    access after the reset reads 0 unless a saturated result was
                                                    registered since.
Write of 1 to a sticky ``STATUS`` bit (5:0) at the  The bit stays set.
edge that sets it
``HOLD_SEEN`` clear during a hold                   The flag stays set, because each held edge sets it (row
                                                    above). The clear is not kept, so the flag reads 1 after the
                                                    release until a clear is taken at an unheld edge.
``STATUS`` read during a hold                       Returns ``HOLD_SEEN`` as 1 once the first held edge has passed,
                                                    and leaves it set. A read taken at the first held edge returns
                                                    the flag as it was before that edge.
Compute reset and ``HOLD_SEEN``                     The flag is 0 from the first edge of the reset.
Hold during a compute reset                         The hold registers are cleared at the first edge of the reset
                                                    (specification, section 2.2), so no edge of the reset after
                                                    the first is held, and ``HOLD_SEEN`` stays 0. With ``tx_hold``
                                                    still high, the first edge after the reset registers the hold,
                                                    and the next edge, the first held edge, sets the flag.
==================================================  ==============================================================

5 Integration notes
===================

The block is integrated as one hard macro, ``carillon``, from the views below. Figures marked as estimates rest on the
SRAMs' typical-only timing views or on their stated power (section 5.9). Unless stated otherwise, figures come from
sign-off run 22 on the layout of release 1.1 (runs/15_release11_paths.rst and runs/14_release11_power.rst). Release
3.0 has an outline, pins and feed points of its own, which section 5.14 gives, and releases 3.1 (section 5.15), 3.2
(section 5.16) and 3.3 (section 5.17) keep them.

5.1 Views
---------

``make views`` writes every view from the routed database into build/carillon/views. ``make release-views`` copies the
four text views into views/, where they are committed, each with a first line that names ``make views``. The sign-off
command compares the committed views with a fresh build (``[[rebuilt]]``), and ``make views-check`` reads them inside a
small chip top (section 5.8). The following table lists the views.

=====================  ====================================================  ==========================
View                   Content                                               Committed
=====================  ====================================================  ==========================
``carillon.lef``       abstract, 188.73 x 125.82 um in release 3.0 (217.89    views/carillon.lef
                       x 145.26 um in releases 1.0 to 2.0), signal pins on
                       M4, M5
``carillon_ss.lib``    timing model at SS (0.63 V, 100 C)                    views/carillon_ss.lib
``carillon_ff.lib``    timing model at FF (0.77 V, 0 C)                      views/carillon_ff.lib
``carillon.sdc``       functional constraints of the block                   views/carillon.sdc
``carillon.gds``       layout                                                no
``carillon.v``         netlist without tap, fill and decap cells             no
``carillon.spef``      parasitics of the routed layout                       no
=====================  ====================================================  ==========================

Each timing model is written in a session that loads only its own corner, from the constraints without the input
driving cell, so that no arc carries another corner's delays or the block's assumed driver.

5.2 Clocks
----------

The clock pins are 24 x 84 nm shapes on M5 at the die edge. The following table gives their positions, from the lower
left corner of the die, and the transition that the block's analysis assumes at each pin. That transition is the output
of a BUFx4_ASAP7_75t_R driving the pin, which the constraints set on every input.

=========  ======  ================  ===================  ===================
Clock      Edge    Position (um)     Transition, SS (ps)  Transition, FF (ps)
=========  ======  ================  ===================  ===================
``clk``    south   x = 108.492       31.4                 15.5
``hclk``   north   x = 79.692        36.8                 18.1
=========  ======  ================  ===================  ===================

Both clocks are propagated through the block's own trees. The following table gives the insertion delay from each
pin, as the mean of the early and late arrival of the rising edge with the block's derates, at the registers and at the
SRAM clock pins. The SRAM figures are estimates.

=========  ======  ===============  =======  =====================================  ==========
Clock      Corner  Sinks            Count    Insertion min / mean / max (ps)        Spread (ps)
=========  ======  ===============  =======  =====================================  ==========
``clk``    SS      registers        13,771   247.7 / 265.4 / 275.5                  27.9
``clk``    SS      SRAM clock pins  11       214.3 / 231.3 / 246.5                  32.1
``clk``    FF      registers        13,771   138.6 / 152.2 / 160.9                  22.3
``clk``    FF      SRAM clock pins  11       123.9 / 133.9 / 142.7                  18.8
``hclk``   SS      registers        107      85.7 / 88.4 / 91.2                     5.4
``hclk``   FF      registers        107      48.1 / 49.7 / 51.9                     3.7
=========  ======  ===============  =======  =====================================  ==========

The ``clk`` tree has 726 buffers (BUFx4, BUFx8 and BUFx12, and a BUFx12f at each SRAM clock pin) and 295 clock gates
(ICGx1), which serve 12,542 of the registers with 5 to 68 registers a gate (42.5 on average). The ``hclk`` tree has
five buffers and no gate. In release 1.0 the ``clk`` tree had 1,217 BUFx12 and BUFx12f buffers and a mean insertion
delay of 217.7 ps at SS, so a chip balanced to release 1.0 must add 47.7 ps at SS (22.5 ps at FF) to its branch to the
block's ``clk`` pin, and 14.7 ps at SS to that of ``hclk``. The Liberty
models carry each tree as minimum and maximum clock-tree arcs on the clock pin, so a chip's tree builder can balance the
block's pin against the registers that face it.

The port budgets of section 1 count from the mean clock arrival at the block's registers (265.4 ps for ``clk`` and
88.4 ps for ``hclk`` at SS), not from the pin. A chip must therefore clock the block's pin early by the insertion delay,
or add delay on the paths into the block. Without either, the hold check from a top register into ``layer_data`` misses
by 91 ps at SS and 74 ps at FF (section 5.8).

5.3 Resets
----------

Both resets are asynchronous at the pins and active low, and each passes a two-stage synchronizer of its own domain in
both directions (specification, section 2.2). The following table gives what the chip must provide and what the block
does.

==================================  =======================================  =======================================
Item                                ``rst_n`` (compute, ``clk``)              ``hresetn`` (fabric, ``hclk``)
==================================  =======================================  =======================================
Assertion                           any time, the clock running              any time, the clock running
Minimum pulse                       4 cycles of ``clk``                      4 cycles of ``hclk``
Internal reset acts                 every register takes its reset from the  in reset from the third ``hclk`` edge
                                    fourth ``clk`` edge that samples         that samples ``hresetn`` low through
                                    ``rst_n`` low through the third that     the second that samples it high
                                    samples it high; ``layer_ready`` is low
                                    after the third edge that samples it
                                    low
First transfer after release        ``layer_ready`` stays low until          an address phase sampled at the third
                                    firmware sets ``CTRL.TX_ENABLE``         ``hclk`` edge after ``hresetn`` rises
While the other domain is in reset  keeps its configuration and transmits;   answers every access with ERROR,
                                    the bridge's compute half stays idle     without crossing
Timing at the pin                   set_max_delay 678 ps, no hold check      set_max_delay 678 ps, no hold check
==================================  =======================================  =======================================

Both reset pins stand beside their clocks: ``rst_n`` at x = 103.020 um on the south edge and ``hresetn`` at
x = 79.596 um on the north edge.

5.4 Scan
--------

Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]``, with their ports on the south and north edges. Each chain is
shifted by one clock, and each flip-flop inverts, so a chain inverts when its length is odd. The order of the
flip-flops follows the clock tree: the flip-flops on one leaf of the tree are consecutive, and so are the leaves below
one clock gate, so that a shift hop seldom crosses between gates. The order therefore changes with every new tree, and
test patterns must be generated from the netlist of the release they are applied to. Release 1.2 keeps the chains of
release 1.1 and adds its 140 flip-flops to the ``clk`` chains by quota (specification, section 10). The following
table gives the chains of release 1.2, from the scan shift simulation (``make -f tools/checks.mk check-scan``).

==============================================  ========  ======  =========  =============
Chains                                          Clock     Count   Length     Inverting
==============================================  ========  ======  =========  =============
0 to 6 and 8 to 14                              ``clk``   14      927        yes
15                                              ``clk``   1       926        no
7                                               ``hclk``  1       101        yes
==============================================  ========  ======  =========  =============

Shift runs at 100 MHz on both clocks (10 ns), with ``scan_en`` at 1. The scan ports and ``scan_en`` have a budget of
3.0 ns against either clock in shift mode, counted from the mean clock arrival at the registers, so ``scan_en`` may
change from the mean arrival of either clock up to 3.0 ns after it. Shift-mode timing checks that budget through the
``scan_en`` tree to every flip-flop's scan enable and every clock gate's test enable, the SRAM gates included. Because
``scan_en`` may change at the mean ``hclk`` arrival, about 150 ps before the ``clk`` registers' clock, the tree starts
behind a chain of delay buffers at the pin. On the layout of release 3.3 (run 80, sign-off's parasitics) the paths from
``scan_en`` have 5,761.6 ps of setup slack at SS and 23.6 ps of hold slack at FF (73.0 ps at SS). The clock
gates take ``scan_en`` as their test enable, so every gated register shifts. Functional timing holds ``scan_en`` at 0,
so it must be static while the block runs at speed.

5.5 Power
---------

The block's supply pins are its M7 straps, which run the full core height from y = 0.531 to 144.729 um. The chip's M8
and M9 are free of block wiring. The following table gives the straps.

==============  =========  ==========  ======================================  ===========
Rail            Width      Pitch       Centres (x, um)                         Count
==============  =========  ==========  ======================================  ===========
VSS             0.544 um   10.8 um     2.810 + 10.8 k, k = 0 to 19             20
VDD             0.544 um   10.8 um     3.898 + 10.8 k, k = 0 to 19             20
==============  =========  ==========  ======================================  ===========

The drop analysis assumes horizontal chip M8 straps at a pitch of 20 um, from y = 10 um, each joined to every M7 strap
that it crosses. Each rail is fed as an ideal supply at those 140 crossings, which signoff/carillon.power.toml lists
and ``make check-power-sources`` holds to the final layout. The worst static drop is 14.0 mV (2.00% of 0.7 V), an
estimate.

The block draws 121.8 mW at TT in mode ``func``, on the activity of the sustained workload (``+test=workload``, 29,477
cycles of ``clk``, every cell pin annotated), which is an estimate. Release 1.0 drew 126.1 mW. The following table
splits it.

======================================  ==========
Group                                   Power (mW)
======================================  ==========
Clock tree (buffers and clock gates)    8.7
Registers                               20.1
SRAMs (11)                              78.4
Combinational logic                     14.6
Leakage, included above                 1.6
======================================  ==========

The SRAM figure holds 45.4 mW from the macros' own Liberty views at that activity and the 3 mW a macro that the
requirements state for IR drop, which the sign-off limits add to each macro. Each SRAM is therefore taken as about
7.1 mW, more than the stated 3 mW, so the drop above errs on the high side.

Leakage is 1,577 uW at TT and 2,804 uW at SS. The SRAMs' typical views give 1,418 uW at both corners, and the standard
cells 159 uW at TT and 1,386 uW at SS, with 3.68% of them SLVT (runs/14_release11_power.rst).

5.6 Abstract and keep-out
-------------------------

The LEF abstract blocks M1 to M7 over the whole die, with the signal pins at the edges on M4 (east and west, 290 pins)
and M5 (north and south, 128 pins), and the supply pins on M7. M8 and M9 are free for the chip. The block's cells lie
0.81 um or more inside the die edge, and no wire or via of the block leaves the die. The block needs no keep-out beyond
its outline, but the chip should leave room along each pin edge for the wires that reach the pins on M4 and M5.

5.7 Ports
---------

Every output is driven by a register except ``layer_ready`` (AND of registers) and the AHB response, which is
registered. Every input reaches a register at the pin. Pins lie on the edges given in section 1.

5.8 Timing models in a chip
---------------------------

``make views-check`` reads the committed views as a chip would. A small top (tests/cases/chip_top.v) holds the block,
an LVT flip-flop that drives ``layer_data[0]`` and one that captures ``dac_data[0]``, with ``clk`` and ``hclk`` at its
own ports, created as views/carillon.sdc creates them. Each corner is read in a session of its own, without wire
parasitics or derate at the top. Each path is timed with ideal clocks, where the timer takes the block's tree off its
pin arcs, and with propagated clocks and no chip tree. The following table gives the slacks in ps.

==========================================  =======  ========  ===========  ========  ===========
Path                                        Check    SS ideal  SS propag.   FF ideal  FF propag.
==========================================  =======  ========  ===========  ========  ===========
top register to ``layer_data[0]``           setup    +493.1    +667.8       +572.1    +679.3
top register to ``layer_data[0]``           hold     +158.7    -90.5        +75.4     -74.2
``dac_data[0]`` to top register             setup    +475.8    +226.6       +564.9    +415.4
``dac_data[0]`` to top register             hold     +210.8    +385.5       +98.8     +205.9
==========================================  =======  ========  ===========  ========  ===========

The two readings differ by the block's tree delay, which the chip must balance (section 5.2).

``make model-flat`` compares the models with a flat reading of the block's netlist and parasitics without derate, on
setup and hold paths at one or two ports of each interface (runs/19_model_flat.rst). The committed models of release
1.1 give every output within 0.34 ps of that reading, but every input 3.5 to 17.9 ps less slack, because the model
writer put the block's 5% derate into the input arcs. A chip that applies its own derate over these models therefore
counts it twice on the inputs. Models written by the current flow carry no derate and follow the flat reading within
1.7 ps at SS and FF. The earlier figure of 6 ps for release 1.0 rests on no recorded run, and its models differ from
the flat reading as those of release 1.1 do. The following table lists what the models leave out and what the chip
must add for each.

==============================================  ==============================================================
Left out of the models                          Added by the chip
==============================================  ==============================================================
The reset pins' set_max_delay and hold false    set_false_path -hold from ``rst_n`` and ``hresetn``, and a
path; the models give them plain setup and      bound on reset release at the block's pins
hold arcs (``rst_n`` hold 234 ps at SS)
The crossing's set_max_delay exceptions         nothing when the chip times the models; a flat chip reading
between ``clk`` and ``hclk``, which stay        applies them from views/carillon.sdc under the instance name
inside the block
On-chip variation derates (5% on cells and      the chip's own derate, over the block's arcs and tree delay
nets, 10% on the SRAMs)
Shift mode; ``scan_en`` has no arcs             ``scan_en`` held at 0 in functional timing, shift timing from
                                                the block's own sign-off
The input driving cell                          the chip's own drivers on every input
Power                                           the block's figures in section 5.5
==============================================  ==============================================================

The model writer leaves out path exceptions given with -through or -to. In this block only the reset pins' exceptions
reach a port, because every other port meets a register at the pin. There is no TT model, and the models hold no arc
between ``clk`` and ``hclk``.

5.9 Estimates
-------------

The SRAMs have typical timing views only, which stand in at SS and FF with a 10% derate, and their power is their
Liberty's plus the stated 3 mW. The following figures rest on them and are estimates: every timing path that starts
or ends at an SRAM pin, the SRAM clock-pin insertion delays of section 5.2, the power of section 5.5 and the static drop
computed from it.

5.10 Release 1.2 in a chip
--------------------------

Release 1.2 is an ECO of release 1.1, made on its routed database, so a chip built around release 1.1 keeps its slot.
The following table gives what the chip takes anew and what it keeps.

=======================  ===================================================================================
Item                     Release 1.2 against release 1.1
=======================  ===================================================================================
LEF abstract             kept: views/carillon.lef is equal byte for byte, so the outline, every pin and the
                         pin order are the same
Placement, SRAM places   kept: no start cell moved; 179 start gates were removed and 2,017 cells added
Clock tree               kept: no tree cell changed; 140 new flip-flops hang on existing leaves, and the
                         insertion delay at the registers stays within 3.0 ps at SS (268.4 ps mean, sign-off run 36) of release 1.1
Scan ports               kept; chains of 926 and 927 flip-flops on ``clk`` (were 917 and 918), so patterns
                         come from the release 1.2 netlist (section 5.4)
Netlist, SPEF, GDS       new: the ECO's cells and routes
Liberty models, SDC      new: written from the ECO's layout, without the block's derate (section 5.8)
Function                 revision 2: ``INFO`` reads 2 and the clip counters of section 3.4 answer at 0x040 to
                         0x05C; every other register and sample is that of revision 1
=======================  ===================================================================================

5.11 Release 1.3 in a chip
--------------------------

Release 1.3 is a new base-layer build of revision 2 in the slot of release 1.2, so the chip keeps the outline, the
pin shapes and the scan ports, and takes the netlist, SPEF, GDS, Liberty models, insertion delays, scan patterns and
the spare list anew (doc/releases.rst, section 4). views/carillon.lef is equal byte for byte to release 1.2's. The
following table gives the insertion delay of release 1.3 from each clock pin, measured as in section 5.2 on the
layout of run 40, and the SRAM figures are estimates.

=========  ======  ===============  =======  =====================================  ==========
Clock      Corner  Sinks            Count    Insertion min / mean / max (ps)        Spread (ps)
=========  ======  ===============  =======  =====================================  ==========
``clk``    SS      registers        13,911   223.5 / 249.1 / 260.5                  37.0
``clk``    SS      SRAM clock pins  11       170.8 / 191.7 / 203.6                  32.8
``clk``    FF      registers        13,911   128.0 / 144.3 / 154.4                  26.3
``clk``    FF      SRAM clock pins  11       106.8 / 115.3 / 121.7                  15.0
``hclk``   SS      registers        107      88.7 / 89.7 / 90.4                     1.7
``hclk``   FF      registers        107      50.0 / 51.2 / 52.2                     2.2
=========  ======  ===============  =======  =====================================  ==========

A chip balanced to release 1.2 (268.4 ps mean at SS for ``clk``) must take 19.3 ps out of its branch to the block's
``clk`` pin at SS. The scan chains keep their ports, counts and lengths (926 to 927 on ``clk``, 101 on ``hclk``), but
the order follows the new tree, so patterns must come from the 1.3 netlist. The 3,060 spare cells of
views/carillon_spares.csv are tied off and drive nothing, and the chip's checks need no entry for them.

5.12 Release 1.4 in a chip
--------------------------

Release 1.4 carries revision 3 (sections 3.5 and 3.6) as a change in metal alone on the routed layout of release 1.3
(specification, section 8.1.7). The chip keeps the slot, every base-layer mask and the scan chains of release 1.3.
Nine spare cells of group c069 form the new logic, and 21 nets are routed again on M2 and M3. The following table
gives what the chip takes anew and what it keeps.

=======================  =====================================================================================
Item                     Release 1.4 against release 1.3
=======================  =====================================================================================
Masks M1, V1, M2, V2     new: the change's wires on M2 and M3, its vias on V1 and V2, and the M1 enclosures of
and M3                   the new vias on cell pins
Base-layer masks         kept: every well, implant, active and gate layer and every layer up to and including
                         V0, which sign-off's [frozen] table holds as ``base_layers``
Masks V3 to V9, M4 to    kept: held to release 1.3's layout by the same table, as is Pad
M9
GDS, netlist, SPEF       new: the nine used spares on their nets and the 21 nets routed again
Liberty at SS and FF     new files: no pin or arc is added or removed, and no table value moves by more than
                         0.01 ps (see below)
SDC                      new: the same constraints and values, with another reference register for the
                         ``clk`` port budgets (see below)
Spare list               new: views/carillon_spares.csv marks the nine spares of group c069 used, each with the
                         gate that it forms, and 3,051 spares stay free
LEF abstract             kept: views/carillon.lef is equal byte for byte to release 1.3's
Outline and pins         kept: the same SIZE, pin shapes and pin order
Placement, SRAM places   kept: no cell is added, removed, moved, flipped or resized
Clock tree               kept: the ``HOLD_SEEN`` flip-flop hangs on the ungated leaf ``clknet_leaf_167_clk``,
                         and the clock-tree arcs of both models equal release 1.3's
Scan ports and chains    kept: the 16 chains keep their order and lengths, and ``HOLD_SEEN`` is in none
Function                 revision 3: ``INFO`` bits 15:8 read 3, and ``STATUS`` bit 5 is ``HOLD_SEEN``
=======================  =====================================================================================

Because no chain changed, patterns made for release 1.3 shift in and out as before, but their capture differs.
``u_regs.rdata_q[5]`` and ``u_regs.rdata_q[8]`` now capture through the new read gates, and scan can neither set nor
observe ``HOLD_SEEN``, whose value at capture is therefore unknown. The expected responses must come from the 1.4
netlist (section 5.4), with ``HOLD_SEEN`` taken as unknown.

``make lib-compare`` compares each Liberty model of views/ with the one of release 1.3 (commit 9006ee4) arc by arc.
An arc is a timing group of a pin, named by its related pin, timing type, timing sense and condition. The following
table gives its result for the models that ``make views`` wrote from the layout of ``make metal``.

=======================================  ======================  ======================
Figure                                   SS                      FF
=======================================  ======================  ======================
Pins, arcs and tables in each model      418, 836, 2,404         418, 836, 2,404
Pins, arcs or tables in one model only   none                    none
Arcs with a changed value                9                       21
Table values changed                     98 of 82,351            86 of 85,162
Largest change of a table value          0.01 ps                 0.01 ps
Largest change of a table index          0.003 ps                0.003 ps
Largest change of a pin capacitance      0.001 fF                0.001 fF
=======================================  ======================  ======================

Every value change is one step of the models' last written digit (0.01 ps), on setup and hold arcs of ``layer_data``,
``layer_valid[0]`` and ``tx_hold`` and on arcs of ``scan_in`` and ``scan_out`` ports. The index and capacitance
changes fall on ``scan_in[7]`` and ``scan_out[7]``. The clock-tree arcs of ``clk`` and ``hclk`` did not change, and a
chip's tree balanced to release 1.3 needs no change.

views/carillon.sdc differs from release 1.3's in 645 of its 1,470 lines, which are the ``set_input_delay`` (349) and
``set_output_delay`` (296) lines of the ports timed against ``clk``. Each now names
``g_chain[2].u_farrow.g_part[0].sum_q[23]`` as its ``-reference_pin`` register, where release 1.3 named
``u_precoder.g_weights[2].g_half[0].shadow_part_q[24]``. The delays and every other line are unchanged, the 187
lines against ``hclk`` included. The constraints take as reference the register nearest the mean clock arrival at
the block's registers, and the ``HOLD_SEEN`` flip-flop with its load on ``clknet_leaf_167_clk`` moved that mean
enough to make another register the nearest. The budgets still count from the mean arrival (section 5.2), and the
chip's own constraints need no change.

5.13 Release 2.0 in a chip
--------------------------

Release 2.0 is the 1,597.44 MHz grade of revision 3: ``clk`` at 626 ps, 13 x 122.88 MHz, in place of 678 ps. The chip's
clock plan picks the grade: a chip that clocks ``clk`` at 1,597.44 MHz takes release 2.0, and a chip at 1,474.56 MHz
takes release 1.4, which stays buildable from commit 44dd718. At 1,597.44 MHz a frame is 2.504 ns, so the block takes
at most 399.36 Msps a stream; streams at 368.64 Msps leave idle frames through ``layer_valid`` and ``layer_ready``
(section 1). The function and every register are revision 3's (sections 3.5 and 3.6), and ``INFO`` bits 15:8 read 3.
The two grades can swap without a change to the chip's floorplan. The following table gives what the chip takes anew
and what it keeps.

=======================  =====================================================================================
Item                     Release 2.0 against release 1.4
=======================  =====================================================================================
Masks                    all new: the layout is built anew by the full flow
GDS, netlist, SPEF       new; the SPEF is the final extraction, the one on which the flow's final timing and the
                         sign-off agree (runs/23_final_extraction.rst)
Liberty at SS and FF     new, timed at 626 ps: views/carillon_ss.lib and views/carillon_ff.lib
SDC                      new: views/carillon.sdc with ``clk`` at 626 ps and the crossing bounds at 626 ps; the
                         port budgets keep their values in ps (300, 270, 340 and 370 ps, AHB 1.25 ns)
Scan patterns            new: the 16 chains keep their ports, and their order follows the new clock tree;
                         15 chains of 927 flip-flops on ``clk``, ``HOLD_SEEN`` among them, and one of 101 on
                         ``hclk``
Spare list               new: views/carillon_spares.csv, 3,078 spares in 171 groups, none used
LEF abstract             kept: views/carillon.lef is equal byte for byte to release 1.4's
Outline and pins         kept: the same SIZE, pin shapes and pin order, which sign-off's [frozen] table holds to
                         release 1.3's layout
Scan ports               kept: ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en``
Clock insertion          ``clk`` 219.8 ps mean at SS (release 1.4: 249.1 ps), with a tree of SLVT buffers
=======================  =====================================================================================

The following table gives the clock plan of each grade. Both grades take ``hclk`` at 400 MHz and shift at 100 MHz on
both clocks.

=======  ================  ==========  ==========  ===============  ======================================
Grade    ``clk``           Frame       ``hclk``    Release, commit  Crossing bounds and port budgets
=======  ================  ==========  ==========  ===============  ======================================
1.4      1,474.56 MHz      2.713 ns    2.5 ns      1.4, 44dd718     at 678 ps; budgets in ps as in section 1
2.0      1,597.44 MHz      2.504 ns    2.5 ns      2.0, dc121d7     at 626 ps; budgets in ps as in section 1
=======  ================  ==========  ==========  ===============  ======================================

Each model gives ``hclk`` a minimum period, 814.7 ps at SS and 451.7 ps at FF in release 2.0, against 525.9 ps and
291.5 ps in release 1.4. The figure is the period less the worst setup slack of the block's own ``hclk``
register-to-register paths, with the 20 ps setup uncertainty and without derate. At SS the limiting path is the load
enable of the bridge's 47 held address and write data registers, from ``u_ahb_slave.state_q[0]`` through seven buffers
to ``u_reg_bridge.xfer_wdata_q[19]``. The path grew because placement spread those registers over 83 um of the die's
height, where release 1.4 placed them within 35 um and the enable passed three buffers. The arc leaves 1,685 ps to the
2.5 ns period of ``hclk`` at SS (1,643 ps with a 5% derate), so it does not limit the chip.

A chip that balances its tree to the block reads the insertion delay from the new Liberty models. ``make lib-compare``
compares the models with release 1.4's arc by arc; every timed arc changes with the new layout, and 837 lines of the
SDC differ, the period, the crossing bounds and the reference registers of the port budgets among them.

5.14 Release 3.0 in a chip
--------------------------

Release 3.0 is revision 3 at 1,474.56 MHz (``clk`` at 678 ps), the grade of release 1.4, in a smaller outline: a die
of 188.73 x 125.82 um (23,746 um2) in place of 217.89 x 145.26 um (31,651 um2), 25.0% less area (specification,
section 8.2). The function, every register, the firmware and the ports are revision 3's, and ``INFO`` bits 15:8 read 3.
Where this section gives a figure, it replaces that of sections 5.2, 5.4 to 5.6 for release 3.0. The following table
gives what the chip takes anew and what it keeps.

=======================  =====================================================================================
Item                     Release 3.0 against releases 1.4 and 2.0
=======================  =====================================================================================
Masks                    all new: the layout is built anew by the full flow in the new outline
LEF abstract, outline    new: views/carillon.lef, SIZE 188.73 BY 125.82, M1 to M7 blocked over the whole die
Pin positions            new: each port moves along its edge (table below); the chip's wiring to the block
                         keeps its order, and ``make check-pin-order`` holds it to release 2.0's abstract
Feed points              new: 18 M7 straps a rail in place of 20, and 108 crossings with the chip's M8 a rail
                         in place of 140 (table below)
GDS, netlist, SPEF       new; the SPEF is the final extraction, on which the flow's final timing and sign-off
                         agree
Liberty at SS and FF     new, timed at 678 ps: views/carillon_ss.lib and views/carillon_ff.lib
SDC                      views/carillon.sdc with ``clk`` at 678 ps and the crossing bounds at 678 ps, as release
                         1.4's; the reference registers of the port budgets are new
Scan patterns            new: the 16 chains keep their ports; 15 chains of 927 flip-flops on ``clk``, ``HOLD_SEEN``
                         among them, and chain 10 of 101 on ``hclk``, in a new order along the new tree
Spare list               new: views/carillon_spares.csv, 2,592 spares in 144 groups, none used
Pin names, edges, order  kept: the 418 signal ports of release 2.0, each on its edge and in its order
Clock plan               kept: the 1,474.56 MHz grade's (``clk`` 678 ps, ``hclk`` 2.5 ns, shift 10 ns on both)
Registers and firmware   kept: the register map of section 3, revision 3
=======================  =====================================================================================

Each port's place along its edge is mapped from release 2.0's abstract, piecewise between the edge's ends, the ends
of the SRAMs that lie flush with that edge, a third of the north edge (``tx_hold``) and the centre of the south edge
(``clk``), and snapped to the M4 or M5 track with at least release 2.0's smallest gap of 0.096 um. The following table
gives each edge. The offset is each port's place less its release 2.0 place scaled by the edge's length
(``make check-pin-order``).

=======  ======  =====  ===============================================  ================================
Edge     Layer   Ports  Groups, from the first corner                    Offset against scaled place (um)
=======  ======  =====  ===============================================  ================================
West     M4      136    ``layer_*`` of layers 3 to 0, bottom to top       -0.01 to +0.44
East     M4      154    ``fb_*`` above the capture memory, ``dac_*``      +2.92 to +5.82
North    M5      93     ``tx_hold``, ``hclk``, ``hresetn``, ``ahb_*``     +0.05 to +10.70
South    M5      35     scan ports, ``rst_n``, ``scan_en``, ``clk``        +0.00 to +17.87
=======  ======  =====  ===============================================  ================================

The clock and reset pins stand at: ``clk`` x = 94.380 um on the south edge (the die's centre is 94.365 um),
``rst_n`` x = 89.244 um and ``scan_en`` x = 93.564 um beside it; ``hclk`` x = 73.884 um, ``hresetn`` x = 73.740 um
and ``tx_hold`` x = 62.844 um on the north edge.

The supply pins are the M7 straps, 0.544 um wide at a 10.8 um pitch, centred in the core: VSS at x = 2.021 + 10.8 k
and VDD at x = 3.109 + 10.8 k um, k = 0 to 17, from y = 0.531 to 125.289 um. With the chip's M8 straps at a 20 um
pitch from y = 10 um, each rail is fed at 108 crossings, at y = 10 to 110 um (signoff/carillon.power.toml, held to the
layout by ``make check-power-sources``). The worst static drop is 14.8 mV, 2.12% of 0.7 V (sign-off run 63, an estimate).

The ``clk`` tree reaches the registers at 225.6 ps on average at SS, with 33.8 ps of skew (sign-off run 63;
release 1.4: 249.1 ps and 37.0 ps), and the SRAM clock pins hang on it as in section 5.2. The models give ``hclk`` a
minimum period of 674.2 ps at SS (release 2.0: 814.7 ps, release 1.4: 525.9 ps), set by the load enable of the
bridge's held data, which leaves 1,791 ps of the 2.5 ns period.

A chip that balances its tree to the block reads the insertion delay from the new Liberty models. ``make lib-compare``
compares them with release 1.4's arc by arc; every timed arc changes with the new layout, and 832 lines of the SDC
differ, the reference registers of the port budgets among them (the period and crossing bounds equal release 1.4's).
The grades and their slots:

=======  ================  ==========  ==========  ======================  ====================
Grade    ``clk``           Frame       ``hclk``    Release, commit         Outline (um)
=======  ================  ==========  ==========  ======================  ====================
1.4      1,474.56 MHz      2.713 ns    2.5 ns      1.4, 44dd718            217.89 x 145.26
2.0      1,597.44 MHz      2.504 ns    2.5 ns      2.0, dc121d7            217.89 x 145.26
3.0      1,474.56 MHz      2.713 ns    2.5 ns      3.0, this one            188.73 x 125.82
=======  ================  ==========  ==========  ======================  ====================

5.15 Release 3.1 in a chip
--------------------------

Release 3.1 is release 3.0 with each SRAM's clock behind a clock gate that opens only in the cycles in which the macro
is accessed (specification, section 5). It keeps release 3.0's outline, pins and feed points, and sections 5.14 and
5.2 to 5.6 hold for it except where this section gives a figure. The following table gives what the chip takes anew
and what it keeps.

=======================  =====================================================================================
Item                     Release 3.1 against release 3.0
=======================  =====================================================================================
Masks                    all new: the layout is built anew by the full flow
Liberty at SS and FF     new, timed at 678 ps: views/carillon_ss.lib and views/carillon_ff.lib
Block power              new: 87.33 mW at the workload by sign-off (release 3.0: 121.86 mW), an estimate
Scan patterns            new: same ports and 16 chains (15 of 927 on ``clk``, one of 101 on ``hclk``), new order
Spare list               new: views/carillon_spares.csv, 2,520 spares in 140 groups, none used
GDS, netlist, SPEF       new
Outline, pin positions   kept: views/carillon.lef equals release 3.0's in SIZE and every pin
                         (``make check-lef-pins``)
Feed points              kept: 18 M7 straps a rail, 108 crossings
Registers and firmware   kept: revision 3
Clock plan               kept: ``clk`` 678 ps, ``hclk`` 2.5 ns, shift 10 ns
=======================  =====================================================================================

The SRAMs' clock gates take ``scan_en`` as their test enable, so in shift and capture the macros are clocked as
before, with enables that follow the scan data. SRAM content therefore does not survive a scan test, and firmware must
load the matrix and calibration tables again after one.

The power figure rests on the Liberty view of the macros, whose clock-pin energy (1.345 pJ an edge) is the same enabled
or not. A real macro's idle clock energy is usually lower, so the saving in silicon would be smaller than the 34.5 mW
that sign-off gives, and the chip's budget should take the figure as an upper bound on the saving. The split at the
workload is clock 8.66 mW, sequential 19.82 mW, combinational 12.97 mW and SRAMs 45.88 mW, each SRAM taken as its
stated 3 mW plus its Liberty power (sign-off run 70).

The ``clk`` tree reaches the registers at 212.9 ps on average at SS with 22.3 ps of skew (run 70), and each SRAM clock
pin leads the registers within 20 um of it by 35.7 to 60.7 ps at SS and 22.0 to 38.5 ps at FF (``make
sram-clock-report``). The worst static drop is 1.51% of 0.7 V (run 70, an estimate).


5.16 Release 3.2 in a chip
--------------------------

Release 3.2 is release 3.1 with the compute reset reported to the fabric domain until acknowledged (specification,
section 2.2), a captured high part for every accumulator (section 3.2) and ``scan_en`` timed in shift mode (section
5.4). It keeps release 3.1's outline, pins and feed points, and sections 5.15 and 5.2 to 5.6 hold for it except where
this section gives a figure. The following table gives what the chip takes anew and what it keeps.

=======================  =====================================================================================
Item                     Release 3.2 against release 3.1
=======================  =====================================================================================
Masks                    all new: the layout is built anew by the full flow
Liberty at SS and FF     new, timed at 678 ps: views/carillon_ss.lib and views/carillon_ff.lib
SDC                      new: views/carillon.sdc times ``scan_en`` in shift mode, with no case value on it
Block power              new: 88.40 mW at the workload by sign-off (release 3.1: 87.33 mW), an estimate
Scan patterns            new: same ports and 16 chains (15 of 950 or 951 on ``clk``, one of 101 on ``hclk``)
Spare list               new: views/carillon_spares.csv, 2,556 spares in 142 groups, none used
GDS, netlist, SPEF       new
Outline, pin positions   kept: views/carillon.lef is unchanged (``make check-lef-pins``)
Feed points              kept: 18 M7 straps a rail, 108 crossings
Registers and firmware   kept: revision 3
Clock plan               kept: ``clk`` 678 ps, ``hclk`` 2.5 ns, shift 10 ns
=======================  =====================================================================================

The ``clk`` tree reaches the registers at 230.9 ps on average at SS with 30.6 ps of skew (run 75), and each SRAM clock
pin leads the registers within 20 um of it by 39.6 to 59.6 ps at SS and 23.8 to 38.7 ps at FF (``make
sram-clock-report``). The worst static drop is 1.52% of 0.7 V (run 75, an estimate). The power split at the workload is
clock 9.23 mW, sequential 20.55 mW, combinational 12.73 mW and SRAMs 45.89 mW (run 75).

5.17 Release 3.3 in a chip
--------------------------

Release 3.3 is release 3.2 with a capture or a pass counted as running from the edge that accepts its start (section
2). It keeps release 3.2's outline, pins and feed points, and sections 5.15 and 5.2 to 5.6 hold for it except where
this section gives a figure. The following table gives what the chip takes anew and what it keeps.

=======================  =====================================================================================
Item                     Release 3.3 against release 3.2
=======================  =====================================================================================
Masks                    all new: the layout is built anew by the full flow
Liberty at SS and FF     new, timed at 678 ps: views/carillon_ss.lib and views/carillon_ff.lib
SDC                      new, with the same constraints: views/carillon.sdc
Block power              new: 88.54 mW at the workload by sign-off (release 3.2: 88.40 mW), an estimate
Scan patterns            new: same ports and 16 chains (15 of 950 or 951 on ``clk``, one of 101 on ``hclk``)
Spare list               new: views/carillon_spares.csv, 2,502 spares in 139 groups, none used
GDS, netlist, SPEF       new
Outline, pin positions   kept: views/carillon.lef is unchanged (``make check-lef-pins``)
Feed points              kept: 18 M7 straps a rail, 108 crossings
Registers and firmware   kept: revision 3
Clock plan               kept: ``clk`` 678 ps, ``hclk`` 2.5 ns, shift 10 ns
=======================  =====================================================================================

The ``clk`` tree reaches the port registers at 213.8 ps on average at SS, and all its registers within a spread of 24.9
ps (run 80). Each SRAM clock pin leads the registers within 20 um of it by 33.1 to 60.7 ps at SS and 22.0 to 39.7 ps at
FF (``make sram-clock-report``). The worst static drop is 1.51% of 0.7 V (run 80, an estimate). The power split at the
workload is clock 9.45 mW, sequential 20.34 mW, combinational 12.87 mW and SRAMs 45.88 mW (run 80).
