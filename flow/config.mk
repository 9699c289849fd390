# ==============================================================================
# config.mk: carillon design settings for the ORFS flow
# ==============================================================================
# The netlist (SYNTH_NETLIST_FILES) and the constraints (SDC_FILE) are passed by
# the top Makefile.

export DESIGN_NAME     = carillon
export DESIGN_NICKNAME = carillon
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Libraries and corner
# ------------------------------------------------------------------------------
# LVT first, so taps, fill, ties and hold buffers are LVT. SLVT cells come from
# synthesis and timing repair, within the Vt limit of the specification.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

SRAM_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The constraints drive the inputs from an RVT buffer, so its library is read.
# No RVT cell is ever placed.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Setup is repaired at SS and hold at SS and FF. The SRAMs have one typical
# view, which stands in at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# an override. Flip-flops with no scan twin, latches and other clock gates are
# barred, so repair never brings in a register that the scan swap cannot take.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG* \
                                 *_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The first outline comes from the synthesized netlist. floorplan.tcl then
# sizes the die again from the scan netlist's area at CORE_UTILIZATION and
# places the macros. Release 3.0's outline was chosen from trial floorplans
# taken to global routing (make trials; specification, floorplan section).
export CORE_UTILIZATION  = 88

# Fixed outline: k = 231 gives a die of 188.73 x 125.82 um and a core of
# 187.11 x 124.74 um, 88.25% full at the floorplan of revision 3's 678 ps
# scan netlist (13,576 um2 of cells, 7,022 um2 of SRAMs). Releases 1.0 to 2.0
# had k = 267 at 66%.
export CARILLON_OUTLINE_UNITS = 231
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 0.81

export FOOTPRINT_TCL      = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)pdn.tcl

# Macros are fixed by floorplan.tcl, and rows stop 1 um short of their edges.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export IO_PLACER_H = M4
export IO_PLACER_V = M5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Placement is timing driven and routability driven. The density is ten and
# a half points over the standard-cell density outside the macros at the
# floorplan (83.2%), as in the trials, which leaves room for the scan_en tree,
# the hold buffers and the clock tree.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.94

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)release_halos.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)lock_spares.tcl

export TNS_END_PERCENT = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Timing repair waits for post_cts.tcl, which hangs the SRAM clock pins on the
# tree and reads the constraints again with the tree's latencies.
export PRE_CTS_TCL            = $(FLOW_DIR)cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Tree cells are SL or L, and each SRAM's clock gate drives its 25 fF clock
# pin from beside it.
export CARILLON_TREE_VT        ?= SL
export CARILLON_SRAM_GATE_CELL ?= ICGx4_ASAP7_75t_$(CARILLON_TREE_VT)

# Hold is repaired at SS and FF with a margin for the detailed routes and for
# the chip's flat timing, which reads hold a few ps worse than the block's.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Design repair keeps slews and loads a fifth under their limits, because the
# routed wires add to the placement estimate: without it eight pins ended at
# 0.398 ns against the 0.32 ns limit at SS.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Layer adjustments are set only for the router, in global_route.tcl, since
# the placer's routability estimate reads them too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route.tcl

# Cells above their smallest size are downsized after the global-route repair
# while setup keeps this margin, in ps, on global-route parasitics (or the
# worst slack before, where that is less). At 626 ps the routed layout read
# setup 18 ps better than its global routes (runs/27), so 10 ps is kept. The
# leakage ECO after routing then works down to its own guard.
export CARILLON_DOWNSIZE_MARGIN = 10

# ------------------------------------------------------------------------------
# SLVT twins
# ------------------------------------------------------------------------------
# The floorplan's repair, timed on wire-load models, gives most cells that
# synthesis made SLVT their LVT twins, and place.tcl keeps every cell's Vt in
# the later repairs. SLVT then goes only where the scripted stage of
# slvt_swap.tcl puts it: after the setup repair behind the tree, aiming at
# 10 ps on the placement estimate, which global routing reads about 9 ps
# worse, and after the repair at global route, aiming at 5 ps. The share stops
# at a fifth of the cells, five points under the specification's limit.
export CARILLON_SLVT_MAX_SHARE  = 0.20
export CARILLON_SLVT_CTS_TARGET = 10
export CARILLON_SLVT_GRT_TARGET = 5

# ASAP7 has no antenna rules, so repair finds nothing, but it stays in the
# flow for the nets of a later ECO.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
