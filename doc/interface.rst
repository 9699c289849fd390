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
Accumulator write while a pass runs                        ERROR, after crossing
Other accesses                                             OKAY after crossing
=========================================================  =================================================

The bridge carries one access at a time, so accesses complete in bus order. During a transmit hold the slave, the
bridge and the register block keep running, and every access completes as usual. A second accumulator write while the
first is still pending (during a hold) waits until the first is applied.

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
                                                    last value written
0x014         ``PROBE_FREQ0``   RW      0           23:0: tone 0 phase increment per frame
0x018         ``PROBE_FREQ1``   RW      0           23:0: tone 1 phase increment per frame
0x01C         ``CAL_CHAIN``     RW      0           1:0: chain that the probe replaces and the capture pairs
0x020         ``CAL_SETTLE``    RW      0           15:0: frames from probe start to the first captured pair
0x024         ``PASS_CFG``      RW      0           8:1: base lag L / 2 (L = bits 8:0, bit 0 reads 0); 16: CLEAR
0x028         ``CAL_CMD``       W       0           0: START_CAPTURE, 1: START_PASS; reads zero
0x02C         ``STATUS``        RW1C    0           sticky, write 1 to clear: 0 UNDERRUN, 1 TA_CLAMPED,
                                                    2 CAPTURE_DONE, 3 PASS_DONE, 4 CAPTURE_HELD.
                                                    Read only: 8 RUNNING, 9 CAPTURE_BUSY, 10 PASS_BUSY,
                                                    11 MATRIX_PENDING, 12 STATE_PENDING, 13 TA_PENDING,
                                                    14 ACC_PENDING, 15 CMD_PENDING (capture or pass start)
0x030         ``INFO``          R       LAGS        7:0: LAGS, 15:8: 1 (revision)
0x034         ``ACTIVE``        R       0           5:0: active matrix, 13:8: active calibration state
0x400 + 16j   ``ACC_RE_LO[j]``  RW      0           lag unit j, real accumulator bits 31:0
0x404 + 16j   ``ACC_RE_HI[j]``  RW      0           bits 39:32, sign-extended to 32 bits
0x408 + 16j   ``ACC_IM_LO[j]``  RW      0           imaginary accumulator bits 31:0
0x40C + 16j   ``ACC_IM_HI[j]``  RW      0           bits 39:32, sign-extended
0x800 + 4e    ``CAL[e]``        RW      memory      calibration entry e = 4s + c: 7:0 D, 17:8 m
0x1000 + 4n   ``CAPTURE[n]``    R       memory      pair n: 31:24 fbI, 23:16 fbQ, 15:8 txI, 7:0 txQ
0x2000 + 16e  ``MATRIX[e]``     RW      memory      matrix entry e = 4m + l, four words (section 3.3)
+ 4k
============  ================  ======  ==========  =========================================================

Accumulators exist for j = 0 to LAGS-1, and ``CAL``, ``CAPTURE`` and ``MATRIX`` for e up to 255 and n up to 511.

3.1 Commands
------------

``MATRIX_SEL``, ``STATE_SEL``, ``TA_STEP``, ``CAL_CMD`` and the accumulator low words are commands (specification,
section 3.3). A command written during a hold is pending until the first unheld edge at which its unit accepts it, and
takes effect exactly once. A second write of ``MATRIX_SEL`` or ``STATE_SEL`` while the first is pending replaces its value,
and only the last takes effect. ``ACTIVE`` shows the matrix and state in force.

A matrix switch reads the four entries 4m to 4m+3 and switches all weights at one frame boundary, within 16 frames of
acceptance. A state change applies D and m of all four chains at one frame boundary, within 64 frames of acceptance.

3.2 Accumulators
----------------

Reading a low word returns bits 31:0 of the accumulator and captures bits 39:32 for the next read of its high word,
which returns them sign-extended. Writing a high word stores bits 7:0 of the data as a staged upper part. Writing a low
word is a command that sets the accumulator to ``{staged, data}``, which is how firmware clears or presets it. A read of
an accumulator whose write is pending returns the written value.

3.3 Tables
----------

Matrix entry e holds the weights ``W[a][l]`` of layer column l of matrix m (e = 4m + l) for antennas a = 0 to 3, 20 bits
each: antenna a's I part in bits 20a+9 to 20a and its Q part in bits 20a+19 to 20a+10. Word k = 0 is bits 31:0, k = 1 is
bits 63:32 and k = 2 is bits 79:64 in its bits 15:0. Writes of words 0 and 1 are staged, and a write of word 2 writes the
entry with the staged words. Word 3 reads zero and ignores writes. A read of any word reads the entry from the memory.

Calibration entry e = 4s + c holds chain c's integer delay D (bits 7:0) and fractional delay m (bits 17:8) of state s.
The capture memory is read only.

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
AHB access during a compute reset                   ERROR, no crossing (section 2).
AHB access during a fabric reset                    No access can start.
Compute reset during a crossing access              ERROR for the access; a write is performed once or not at all.
Fabric reset during a crossing access               The access is performed once or not at all, and the bus is
                                                    reset.
Matrix switch and a hold                            The switch waits; its reads resume after the release.
Timing-advance step and an underrun                 The step stays pending until the next Run boundary.
Timing-advance step with transmission disabled      Discarded.
Accumulator write and a pass                        ERROR for the write (section 2).
Capture start and a running capture or pass         ERROR, nothing starts.
Pass start before any capture                       The pass runs on the memory as it is.
Hold during a capture                               ``STATUS.CAPTURE_HELD`` is set; capturing resumes after the
                                                    release.
Hold and a word read of any SRAM                    The read is captured by the wrapper and presented after the
                                                    release.
==================================================  ==============================================================

5 Integration notes
===================

The block's supply pins are its M7 straps. The chip's M8 straps are assumed at a pitch of 20 um, and the static drop
analysis feeds each rail at the points where they cross the M7 pins. M8 and M9 are free of block wiring. Pins lie on the
edges given in section 1, and the ``clk`` pin stands at the centre of the south edge. Every output is driven by a
register except ``layer_ready`` (AND of registers) and the AHB response, which is registered.
