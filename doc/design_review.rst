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
later added the cases SR-1 to SR-6, a reading of the signed-off layout, flow and records added LR-1 to LR-4, the change
of revision 2 added ER-1 to ER-3, the new base layers of release 1.3 added NR-1 to NR-3, the change of revision 3 in
metal alone added NR-4 to NR-6, the 626 ps grade of release 2.0 added GR-1 to GR-7, and the small outline of release 3.0
added AR-1 to AR-4, the gated SRAM clocks of release 3.1 added CR-1 to CR-6, and a reading of release 3.1's RTL and
constraints added RR-1 to RR-3, which release 3.2 mends, and a reading of release 3.2's RTL added RR-4, which release
3.3 mends. The table below gives each finding, its severity, the fix in the specification (or the reason for none) and
the bench run or flow run that covers it. Bench runs are named by their plusargs (Carillon-ULP Verification, section
2).

2 Findings
==========

The following table lists every finding. Bench runs are named by their plusargs, and make targets are the
project's own checks.

======  ================================================  ========  ============================================  ==============================
ID      Failing case                                      Severity  Fix                                           Covered by
======  ================================================  ========  ============================================  ==============================
DR-01   Eight macros and seven 14 um gaps need 198 to     high      Back-to-back macro pairs with pin edges out;  floorplan stage, make check-
        212 um along the north band against a 186 um                the calibration table moves south.            check-floorplan
        core.
DR-02   A registered layer_ready stayed high one edge     high      layer_ready is the AND of its port register   +test=hold, +test=workload,
        after a hold or reset, so a transfer entered a              and the hold and realignment registers; a     +test=reset_compute
        frozen input and one layer slipped a sample for             reset drops the port register one edge
        good.                                                       before the internal reset acts.
DR-03   tx_hold high through a compute reset kept every   high      Hold registers are cleared at the first edge  +test=reset_compute, make
        clock gate shut, so gated registers missed their            of a compute reset, so every later edge of    check-reset
        reset.                                                      the reset is unheld.
DR-04   A read issued at the edge that registers a hold   high      Wrapper read register on the ungated clock,   +test=hold
        returned unknown data after the release.                    loaded in the cycle after a data-path read,
                                                                    with a second register for back-to-back
                                                                    reads.
DR-05   A hold during firmware table access stalled the   high      A hold blocks only data-path requests; AHB    +test=ahb
        bus or overwrote the word held for the data                 reads have their own read register.
        path.
DR-06   Figures that counted held cycles could not meet   high      Interval and latency count unheld edges       +test=workload
        the interval and latency bounds together with               only.
        holds.
DR-07   A compute reset during a crossing access gave     high      Return-to-zero handshake, held data without   +test=reset_compute,
        OKAY for a write never made, or a hang.                     reset, a once-only compute side and ERROR on  +test=reset_fabric
                                                                    reset; the fabric logic leaves reset with
                                                                    its synchronizer.
DR-08   After an underrun of one layer the common         high      Underrun of all four, pointer stands,         +test=limits
        pointer replayed old samples or left the layers             restart at the start level; clamped steps.
        misaligned.
DR-09   A wider search merged different lags into one     high      Firmware starts each pass with its base lag   +test=lag_search
        accumulator.                                                and clear setting.
DR-10   The delay line read unwritten words for its       medium    Zeros while fewer than D samples are          +test=delay, gate-level runs
        first D samples.                                            written.                                      from random starts
DR-11   Rounding to 8 bits wrapped +128 to -128; a hold   medium    Saturating rounding; sticky CAPTURE_HELD.     +test=saturation, +test=hold
        in a capture left mismatched pairs unflagged.
DR-12   The 550 ps stage budget was 30 to 60 ps           low       Stages planned at 500 ps, 490 ps across the   placed slow-corner timing
        optimistic.                                                 die.                                          (runs/)
DR-13   Q1.9 weights cannot hold +1.0.                    low       None; unity is 511/512, as the specification  model tests, +test=saturation
                                                                    states.
DR-14   The planned cell count lets the size check pass   medium    None; LAGS sets the size to the count         placed-cell count (README,
        far above the estimate.                                     nearest 88,000 placed cells.                  runs/)
SR-1    A hold not a multiple of four cycles moved the    high      The freeze is extended until the frame phase  +test=hold, +test=workload
        frame phase against the converter cadence and               matches the ungated reference phase.
        shifted the calibrated delay.
SR-2    One-shot commands written during a hold were      high      Commands stay pending until accepted at an    +test=ahb
        acknowledged but lost by the frozen units.                  unheld edge, and take effect once.
SR-3    Lag accumulators in the running register block    high      Accumulators belong to the correlator and     +test=ahb, +test=hold
        added one partial once per clock during a hold              freeze with it; firmware writes are pending
        in the merge.                                               commands.
SR-4    The asynchronously asserted reset drove           high      Reset assertion is synchronized too; no       +test=reset_compute
        layer_ready into a running neighbour without                asynchronous term before the port.
        regard to its clock.
SR-5    A change of D discarded up to 255 valid samples.  medium    The count is not cleared by a change of D.    +test=delay
SR-6    AHB inputs registered at the pins could not give  high      hsel, htrans and hready decoded straight      +test=ahb
        the first wait state, or broke zero-wait IDLE.              into the hreadyout register.
LR-1    The drop analysis fed the M7 straps only up to    medium    Feed points written from the final DEF by     runs 11 and 12, make
        x = 198.3 um on a 217.89 um die, so the east                make power-sources; make check-power-sources  check-power-sources(-selftest),
        pair at 208.0/209.1 um and its 19 um strip had              fails on a stale list. Worst drop 2.37% to    fault stale_feed_points
        no feed point while the chip's M8 reaches them.             2.00%.                                        (runs/06_feed_points.rst)
LR-2    About 8,300 hold buffers, 8% of the routed        low       Chains stitched again along the clock tree    make check-floorplan,
        cells, sit mostly on QN-to-SI scan hops.                    once it is built (release 1.1). Cause: the    make scan-hop-count,
                                                                    stitch by location put 56% of hops across     run 22
                                                                    clock gates, whose OCV spread exceeds the     (runs/07_scan_hold_buffers.rst,
                                                                    hop's spare hold. Hops between gates fell     runs/11_scan_order.rst)
                                                                    from 7,807 to 330, and hold buffers on scan
                                                                    hops from 6,423 to 326 (2,578 hold buffers
                                                                    in all).
LR-3    The stock tree used BUFx12 and BUFx12f only,      medium    Gates placed at their registers, BUFx4,       runs 19, 20 and 22
        aimed its leaves at 32 ps of slew at SS (23.5 ps            BUFx8 and BUFx12 sized by load, leaf slew     (runs/12_clock_tree.rst,
        at TT against the limit of 60) and left clock               aim of 62 ps at SS. Clock power fell to 8.75  runs/14_release11_power.rst)
        gates up to 80 um from their registers, so 1,223            mW, slew at TT is 44 ps, and the insertion
        buffers took 12.61 mW, 10% of the block.                    delay rose from 217.7 to 265.4 ps at SS.
LR-4    HOLD_SLACK_MARGIN = 10 ps on top of the 8 ps      low       Kept at 10 ps, which costs 16 to 86 buffers   runs 18a to 18d, run 22
        hold uncertainty cost about 500 hold buffers per            a picosecond in the tree order. The margin    (runs/11_scan_order.rst,
        picosecond on chains in the placement order.                covers the loss from the tree stage to        runs/16_release11.rst)
                                                                    sign-off (to +8.8 ps in run 22) and the 4 to
                                                                    6 ps by which a chip's flat timing reads
                                                                    hold worse than the block alone.
ER-1    A clearing write to a clip counter at the edge    medium    The increment is kept and the count is 1, as  +test=clip_edges (clears at
        at which it increments: a clear that wins loses             a sticky flag set in the cycle of its clear   the increment edge, 8 on
        a saturation, one that loses leaves a stale                 stays set (interface description, section     PRE_CLIP and 11 on OUT_CLIP)
        count.                                                      4).
ER-2    A result registered at the last unheld edge       medium    It counts at the first unheld edge after the  +test=clip_edges (holds at
        before a hold could count at a held edge, twice             hold. No count changes at a held edge, and    every frame phase, read and
        or never.                                                   reads and clears during the hold complete.    clear inside),
                                                                                                                  +test=clip_sources
ER-3    A functional ECO on the routed database could     high      Every start cell is locked around each        sign-off check frozen (pins,
        move start cells, retime the tree or change the             placement, new flip-flops hang on existing    pin_order, outline, placement,
        pins and outline that a chip has built around.              leaves, and [frozen] lists only the removed   clock_tree), run 36
                                                                    gates and the new sinks.                      (runs/22_release12_equiv.rst)
NR-1    A metal-only change may find no spare of the      medium    A field of 170 groups on a checkerboard of    make spare-reach, make check-
        kind it needs within reach: a mux 20 um away                24 by 12 um, four times as dense at the       spares, run 40 (specification,
        adds 76 ps to a path with 16 ps in hand.                    control units; every placed cell lies within  section 8.1.5;
                                                                    15.5 um of each kind, where a mux costs 62    runs/24_spares.rst)
                                                                    ps at 12 um.
NR-2    The flow's own timer read up to 6.9 ps of setup   medium    Final reports, the leakage stage and the ECO  runs/23_final_extraction.rst,
        below sign-off on the worst paths and 3 ps of               round read OpenROAD's extraction, as sign-    run 40 (flow +15.9 ps setup
        hold at FF above it, so a metal-only release                off does; the 60 worst paths agree within     and +8.6 ps hold at FF,
        timed by the flow could pass a hold miss.                   0.1 ps.                                       sign-off the same)
NR-3    A new netlist moved 418 ports along their edges,  high      Ports take release 1.2's exact shapes from    sign-off check frozen (pins,
        because the pin placement after global                      flow/pin_slot.tcl and are fixed; the          pin_order, outline) against
        placement follows the netlist, and the chip's               abstract stays equal byte for byte.           release 1.1's rebuilt layout,
        wiring to the block would break.                                                                          run 40
NR-4    A HOLD_SEEN flip-flop on a leaf behind a clock    high      The change's resolver takes the nearest leaf  make metal (the resolver of
        gate that the transmit hold closes gets no edge             that reaches clk through buffers alone:       scripts/metal_change.py),
        while the hold lasts, so it never sees the hold             clknet_leaf_167_clk, with six buffers and no  +test=hold,
        that it must flag. The bench on the RTL, in                 clock gate on its path (specification,        +test=reset_compute and
        which the flag's register runs on clk itself,               section 8.1.7).                               +test=clip_edges in sign-off's
        still passes.                                                                                             gate simulation of the final
                                                                                                                  netlist, sign-off run of
                                                                                                                  release 1.4
NR-5    A change in metal alone could touch more masks    high      The change routes on M2 and M3 alone          sign-off check frozen
        than the chip is told. A via on a cell pin                  (METAL_LAYERS), so five masks change: M1,     (base_layers, layers, pins,
        changes M1 as well as V1, and a wire that the               V1, M2, V2 and M3. Sign-off's [frozen] table  pin_order, outline) against
        router lays above M3, or a repair that resizes a            keeps base_layers and holds V0, V3 to V9, M4  the layout of make start,
        cell, changes a mask that the chip takes as                 to M9 and Pad to release 1.3's layout.        run 44 (runs/26)
        kept.
NR-6    A used spare reads the nearest nets that carry    medium    Each used spare is measured to its drivers    make spare-reach,
        its signals, which can lie beyond the 15 um                 and loads. All lie within 15 um but           make spare-use (fails on
        reach of a mux (specification, section 8.1.4),              hold_kept A2, 16.8 um from its driver, whose  hold_kept A2 alone),
        and the used spares leave fewer free ones for               path keeps +142.6 ps of setup at SS, so it    run 44 (runs/26)
        the next change. A path could then take more                stays. The 3,051 free spares keep each
        than the 68 ps that one change may cost.                    kind's reach within 0.1 um of release 1.3.
GR-1    At 626 ps the launch clocks of the worst paths    high      The tree is built of SLVT buffers, about 40   run 47d (behind the tree -30.2
        arrive up to 44 ps after their capture clocks,              ps shorter, and no later stage changes their  to -13.3 ps), make path-causes
        mostly the 5% derates on the unshared branches              Vt. The tree builder's useful skew was tried  on run 47l (worst ten 12.1 to
        of a tree about 250 ps long, 7% of the period.              and gained nothing (specification, section    33.8 ps), run 48
                                                                    9.1).
GR-2    SLVT cells that close 626 ps could pass the 25%   medium    The scripted SLVT stage ranks cells by slack  make -f tools/checks.mk check-
        limit or raise leakage far above release 1.3's,             gained per leakage added and stops at a       slvt (2.64%), leakage report
        and the floorplan's repair had already swapped              fifth of the cells; the leakage stage takes   (168.13 uW at TT), run 48
        most of synthesis's SLVT away.                              back those with over 5 ps.
GR-3    A restructured path in the RTL could change a     high      No RTL was changed: the physical levers       make equiv, sign-off check
        register's cycle or the function at a port.                 closed every path. make equiv proves the      equiv, run 48
                                                                    final netlist against revision 3's RTL.
GR-4    At 2.5 ns against 0.626 ns four compute cycles    medium    The crossing bounds follow the compute        make -f tools/checks.mk bench-
        nearly equal one fabric cycle, so the crossings             period (626 ps). The bench runs at both       periods, sign-off checks
        and the bench's timed accesses see another                  periods, and every run passes at both after   crossings and bench
        ratio.                                                      the change of GR-7.
GR-7    A directed case of the bench whose count          medium    clip_edges places holds by frame number over  make -f tools/checks.mk bench-
        depended on the clock ratio: clip_edges                     the stream's 28-frame period and chooses the  periods (clip_edges at every 2
        landed its OUT_CLIP holds on frames that the                HOLD_SEEN leads from each address phase's     ps from 0.600 to 0.700 ns),
        ratio chose, and missed its count of two at                 offset (Carillon-ULP Verification, section    its self-test on the earlier
        0.626 ns and at 28 other periods of 0.600 to                9.1). Checks and minimums are unchanged.      stimulus, run 51
        0.700 ns, with 0 data mismatches.
GR-5    The floorplan step's setup repair sets no         medium    flow/floorplan.tcl sets the dont_use list     run 47j (no barred cell at the
        dont_use of its own, and at 626 ps it put about             before that repair.                           floorplan), make ci-gate
        15,000 barred cells into the netlist.
GR-6    The leakage stage took the timer's is_clock to    high      The leakage and SLVT stages keep every cell   run 47k (all 866 tree buffers
        find clock cells, which misses the tree's                   on a clock net of the tree at its Vt.         SLVT), run 48
        buffers, and gave 235 of 739 SLVT tree buffers
        LVT twins after hold repair.
AR-1    At 88% starting utilization the cells fill 83%    high      The outline comes from trials taken to        make trials (run 59: none left
        of the core outside the macros, and about 88%               global routing with the spare field and       at 88%, M4 at 38.8%), run 60
        after repair, so global or detailed routing                 scan; the rule needs no overflow left         (router DRC 0), sign-off drc
        could overflow where the 66% outline had room.              (specification, section 8.2).                 and routing, run 63
AR-2    A new outline moves every port, and the pin       high      pins.tcl maps every port from release 2.0's   make check-pin-order (and its
        placement after global placement follows the                abstract along its edge and fixes it; order,  self-test on two swapped
        netlist, so a port could change edge or order               edge, clk at the centre and tx_hold at a      ports), sign-off [frozen]
        and the chip's wires to the block would cross.              third are kept.                               pin_order, make check-
                                                                                                                  floorplan, run 63
AR-3    The same power in a quarter less area, fed by 18  medium    Strap patterns centred in the core at         sign-off ir (2.12%), make
        M7 straps a rail and 108 crossings in place of              release 2.0's pitches; feed points written    check-power-sources, run 63
        20 and 140, raises the static drop.                         from the final layout.
AR-4    At 88% the legalizer pushes spares aside for the  medium    Spares are fixed once placement has           make check-spares (run 60:
        buffers added behind the tree and at global                 legalized them, and gap groups go where a     13.4 to 14.8 um, 2,592
        route, and the edge columns' input buffers stand            point lies over 12.5 um from one (run 60c     spares), its self-test, run 63
        far from a group, so a kind could reach past                reached 16.1 um).
        15.5 um.
CR-1    A macro accessed in a cycle in which its gate is  high      The gate's enable is the macro's ce_in        make -f tools/checks.mk check-
        closed loses a write or a read, and a gate left             itself, for the data path and the bus.        gating on the RTL and the final
        open in idle cycles loses the saving.                                                                     netlist, its self-test on a
                                                                                                                  gate shut on bus reads, gate-
                                                                                                                  mutants, all bench runs
CR-2    The enable reaches the gate's latch later than    high      The gate stands beside its macro's clock      sign-off slack (clock gating
        the macro's ce_in pin, and the gate's clock is              pin, fed from the tree ahead of the           checks), make sram-clock-
        early, so the enable path could miss setup at               registers; the paths are read at placement.   report (enable setup and hold
        678 ps.                                                                                                   at SS and FF)
CR-3    The gated clock arrives a gate delay later, so    high      post_cts.tcl taps each gate from the tree so  make sram-clock-report (input
        the macros' 50 ps input hold could fail.                    that the pin leads the registers around it    hold and lead at SS and FF),
                                                                    as before; no delay cells.                    sign-off slack
CR-4    In shift the macros are clocked with enables      medium    The gates' test enable is scan_en, so shift   make -f tools/checks.mk check-
        that follow scan data, so their content is lost             and capture clock the macros as before; the   scan, interface notes 5.15
        across a scan test.                                         integration notes say that content is lost.
CR-5    A transmit hold that lands on an access cycle     high      The read registers stay on the ungated        +test=hold, +test=workload,
        could leave a read captured from a closed gate.             clock, and the gate follows ce_in, which a    make -f tools/checks.mk check-
                                                                    hold drops only for later requests.           gating
CR-6    The saving rests on the Liberty view, whose       medium    The specification, README and integration     sign-off power, specification
        clock-pin energy is the same enabled or not; a              notes state the basis beside the figure.      section 5
        real macro's idle clock energy is lower.
RR-1    A compute reset shorter than an hclk period, at   high      The compute domain holds a report of its      short-reset cases of
        the minimum pulse at 626 ps or a late-resolving             reset until the fabric domain acknowledges    +test=reset_compute
        pulse at 678 ps, is sampled by no hclk edge; a              it (specification 2.2), with a pending
        waiting access then never ends.                             report for a reset during the acknowledge.
RR-2    One high-word capture for all accumulators, so a  medium    Each accumulator keeps its own captured       capture cases of
        low-word read of another one and a pass between             part and valid bit.                           +test=lag_search
        the two reads split a 40-bit value.
RR-3    Case analysis on scan_en in both modes voids its  medium    Shift mode leaves scan_en free; a chain of    sign-off slack, shift mode at
        input delays, so its 3.0 ns shift budget and the            delay buffers behind the pin holds the clk    SS, TT and FF
        tree's hold are never timed.                                registers against hclk's earlier arrival.
RR-4    An access taken at the edge that accepts a held   high      A capture or a pass counts as running from    accept-edge cases of
        pass or capture start was judged as one before              the edge that accepts its start, in every     +test=lag_search
        it. An OKAY low-word write was applied after the            check that refuses an access or makes it
        pass, and a capture memory read waited for it.              wait.
======  ================================================  ========  ============================================  ==============================
