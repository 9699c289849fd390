# ==============================================================================
# flow.mk: synthesis and layout tool commands
# ==============================================================================
# Included by the top Makefile. Synthesis runs gatesyn, and the ORFS flow runs
# on laypnr with gatesyn's netlist in place of its own synthesis step.

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Flip-flops and clock buffers come from LVT. The leakage price keeps SLVT
# near a sixth of the cells, under the Vt limit of a quarter.
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_AIM        ?= 0.88

# $(1): netlist, $(2): report folder
define synthesize
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) LAGS=$(LAGS) \
	SYNTH_RTL="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	SYNTH_NETLIST=$(abspath $(1)).tmp SYNTH_REPORTS=$(abspath $(2)) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) \
	  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -40 $(2)/synth.log; rm -f $(abspath $(1)).tmp; exit 1; }
	grep -E 'FLOW-04[0-6]|FLOW-063' $(2)/synth.log || true
	mv $(abspath $(1)).tmp $(1)
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The netlist goes in as SYNTH_NETLIST_FILES. The flow's own netlist files are
# named with -o, or every call would synthesize again.
ORFS_RESULTS = $(abspath $(ORFS_HOME))/results/asap7/carillon/base
ORFS_LOGS    = $(abspath $(ORFS_HOME))/logs/asap7/carillon/base
ORFS_REPORTS = $(abspath $(ORFS_HOME))/reports/asap7/carillon/base

# The tree builder spends skew on timing unless -max_skew bounds it. Its
# cells come from set_cts_config in flow/cts.tcl. Left to the libraries, the
# leaves aim at 32 ps of slew at SS, which read 23.5 ps at TT against the
# sign-off limit of 60 ps there; an aim of 62 ps at SS keeps about 15 ps of
# that limit and needs 40% fewer leaves.
CTS_ARGS ?= -max_skew 30 -max_slew 62 -repair_clock_nets

# laypnr's hold repair before detailed routing also pads ends that meet the
# hold margin narrowly. -hold_missed_only leaves those as they are, behind the
# tree, at global route and in the ECO round: on revision 2 that took the
# hold buffers from 2,756 to 1,558, and sign-off's reading of hold at FF from
# +3.4 to +8.3 ps once the ECO round had repaired the few ends under its margin.
HOLD_REPAIR_ARGS ?= -hold_missed_only

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(ORFS_HOME)) FLOW_VARIANT=base \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
       SDC_FILE=$(abspath $(FLOW_SDC)) \
       CARILLON_SDC=$(abspath $(FLOW_SDC)) CARILLON_SHIFT_SDC=$(abspath $(SDC_SHIFT)) \
       CARILLON_SCAN_CHAINS=$(SCAN_CHAINS) \
       CTS_ARGS='$(CTS_ARGS)' \
       CARILLON_HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# $(1): ORFS do- targets, run unconditionally; the stamps decide when
define layout
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(1)
endef

# $(1): ORFS database, $(2): DEF to write from it
define write_def
	$(LAYPNR) -exit -no_init -no_splash /dev/stdin <<< \
	  "read_db $(1); write_def $(2)" > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

# laypnr times the inputs of a gate that carry one signal as switching
# together. On AO, OA and full-adder cells that gave up to 37 ps less hold and
# 22 ps less setup than sign-off reads, and some arcs of negative delay, so
# the reports take set_joint_inputs 0, which times them one at a time, as
# sign-off does. The flow's own repairs keep the default.
READ_AS_SIGNOFF := set_joint_inputs 0

# $(1): placed database, $(2): report
define report_timing
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_ODB=$(1) TIMING_SDC=$(abspath $(FLOW_SDC)) \
	TIMING_REPORT=$(abspath $(2)) \
	  $(LAYPNR) -exit -no_init -no_splash /dev/stdin <<< "$(READ_AS_SIGNOFF); source flow/report_timing.tcl" \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	head -1 $(2)
endef

# The final stage reports read parasitics that OpenROAD's extractor takes
# from the routed DEF with the platform's rules and via resistances. laypnr's
# extractor gives the same layout 10.5% more capacitance (14% on the median
# net), and on the layout of release 1.2 its SPEF read the 20 worst setup
# endpoints at SS 1.0 to 6.9 ps below sign-off (runs/23_final_extraction.rst).
# The flow's repairs keep laypnr's extraction. The hand-off SPEF and the
# Liberty models come from OpenROAD's, on which the final timing and sign-off
# agree.
OPENROAD := openroad

# $(1): routed DEF, $(2): SPEF
define extract_final
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(abspath $(1)) EXTRACT_SPEF=$(abspath $(2)).tmp \
	  $(OPENROAD) -no_splash -no_init -threads $(NUM_CORES) -exit flow/extract.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; rm -f $(2).tmp; exit 1; }
	grep -q 'RCX-0443' $(2).log || { tail -20 $(2).log; rm -f $(2).tmp; exit 1; }
	mv $(2).tmp $(2)
endef

# $(1): database, $(2): report, $(3): parasitics (placement, global_routing
# or a SPEF file)
define stage_timing
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_ODB=$(1) TIMING_REPORT=$(abspath $(2)) \
	TIMING_PARASITICS=$(3) TIMING_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(NUM_CORES) \
	  $(LAYPNR) -exit -no_init -no_splash /dev/stdin <<< "$(READ_AS_SIGNOFF); source flow/stage_timing.tcl" \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	sed -n '/^corner/,/^$$/p' $(2)
endef

# $(1): database saved ahead of hold repair, $(2): report
define hold_margin_counts
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) HOLD_COUNT_ODB=$(abspath $(1)) \
	HOLD_COUNT_REPORT=$(abspath $(2)) HOLD_COUNT_SDC=$(abspath $(SDC_FUNC)) \
	HOLD_COUNT_SHIFT_SDC=$(abspath $(SDC_SHIFT)) \
	  $(LAYPNR) -exit -no_init -no_splash scripts/hold_margin_counts.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	cat $(2)
endef

# $(1): database, $(2): report
define clock_power
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) POWER_ODB=$(abspath $(1)) \
	POWER_SDC=$(abspath $(SDC_FUNC)) \
	  $(LAYPNR) -exit -no_init -no_splash flow/clock_power.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	sed -n '/^Group/,/^Total/p' $(2).log > $(2)
	grep -q '^Clock ' $(2) || { echo "$(2) has no clock group"; exit 1; }
	cat $(2)
endef

# $(1): final database, $(2): view folder. The Liberty models are written in
# a session for each corner.
define views
	mkdir -p $(2)
	cp $(ECO_RESULTS)/6_final_rcx.spef $(2)/carillon.spef
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) VIEW_ODB=$(abspath $(1)) VIEW_DIR=$(abspath $(2)) \
	VIEW_SDC=$(abspath $(FLOW_SDC)) VIEW_SPEF=$(abspath $(2))/carillon.spef \
	VIEW_MODEL_SDC=$(abspath $(2))/model.sdc \
	  $(LAYPNR) -exit -no_init -no_splash flow/views.tcl > $(2)/views.log 2>&1 || { tail -20 $(2)/views.log; exit 1; }
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) VIEW_ODB=$(abspath $(1)) VIEW_DIR=$(abspath $(2)) \
	  VIEW_SPEF=$(abspath $(2))/carillon.spef VIEW_MODEL_SDC=$(abspath $(2))/model.sdc MODEL_CORNER=$$corner \
	    $(LAYPNR) -exit -no_init -no_splash flow/timing_model.tcl > $(2)/model_$$corner.log 2>&1 \
	    || { tail -20 $(2)/model_$$corner.log; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------
# The swaps run on the base variant's routed database. ORFS then writes the
# final database, DEF, netlist and SPEF of the leakage variant from the result,
# and streams its GDS.
FINAL_VARIANT = leakage
FINAL_RESULTS = $(abspath $(ORFS_HOME))/results/asap7/carillon/$(FINAL_VARIANT)

# The swaps read the final extraction, which times as sign-off does, and
# leave many endpoints at the guard, so the guard is the setup slack that
# sign-off will read. At 1,474.56 MHz it was 20 ps, 10 ps over that grade's
# target for the chip's flat reading and a metal-only change. At 626 ps the
# target is 0, and 5 ps keeps about 4 ps at sign-off, which the final timing
# follows within 1.1 ps, after the ECO round's rerouted nets.
LEAKAGE_SETUP_GUARD ?= 5
LEAKAGE_HOLD_GUARD  ?= 0

# $(1): routed database, $(2): its parasitics, $(3): database to write,
# $(4): report
define leakage_eco
	mkdir -p $(dir $(3)) $(dir $(4))
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) LEAKAGE_ODB=$(abspath $(1)) \
	LEAKAGE_SPEF=$(abspath $(2)) LEAKAGE_RESULT=$(abspath $(3)) LEAKAGE_REPORT=$(abspath $(4)) \
	LEAKAGE_SDC=$(abspath $(FLOW_SDC)) LEAKAGE_SHIFT_SDC=$(abspath $(SDC_SHIFT)) \
	LEAKAGE_SETUP_GUARD=$(LEAKAGE_SETUP_GUARD) LEAKAGE_HOLD_GUARD=$(LEAKAGE_HOLD_GUARD) \
	  $(LAYPNR) -exit -no_init -no_splash flow/leakage_eco.tcl > $(4).log 2>&1 || { tail -30 $(4).log; exit 1; }
	grep 'FLW-096[0-3]' $(4).log
endef

# $(1): ORFS do- targets of the final variant
define final_layout
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) $(1)
endef

# $(1): routed database, $(2) and $(3): parasitics at SS and FF, $(4):
# database to write, $(5): folder of the round's DEF, netlist and SPEF. The
# round reads sign-off's extraction, so its hold margin keeps 8 ps for the
# chip's flat reading, which reads hold a few ps worse than the block's.
ECO_HOLD_MARGIN ?= 8
define eco_round
	mkdir -p $(5)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) ECO_ODB=$(abspath $(1)) \
	ECO_SPEF_SLOW=$(abspath $(2)) ECO_SPEF_FAST=$(abspath $(3)) ECO_RESULT=$(abspath $(4)) \
	ECO_DIR=$(abspath $(5)) ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SHIFT_SDC=$(abspath $(SDC_SHIFT)) \
	HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) CARILLON_HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
	CARILLON_SLVT_TARGET=$(ECO_SLVT_TARGET) CARILLON_SLVT_MAX_SHARE=$(ECO_SLVT_MAX_SHARE) \
	  $(LAYPNR) -exit -no_init -no_splash flow/eco.tcl > $(5)/eco.log 2>&1 || { tail -30 $(5)/eco.log; exit 1; }
	grep 'FLW-095' $(5)/eco.log
endef

# $(1): ORFS do- targets of the ECO round's variant
ECO_VARIANT = eco
ECO_RESULTS = $(abspath $(ORFS_HOME))/results/asap7/carillon/$(ECO_VARIANT)
define eco_layout
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) $(1)
endef

# ------------------------------------------------------------------------------
# Tool check
# ------------------------------------------------------------------------------
# The four tools come with the machine; a missing one stops CI at once.
.PHONY: tools-present
tools-present:
	for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
