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
	grep -E 'FLOW-04[0-6]' $(2)/synth.log || true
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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(ORFS_HOME)) FLOW_VARIANT=base \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
       SDC_FILE=$(abspath $(FLOW_SDC)) \
       CARILLON_SCAN_CHAINS=$(SCAN_CHAINS) \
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

# $(1): placed database, $(2): report
define report_timing
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_ODB=$(1) TIMING_SDC=$(abspath $(FLOW_SDC)) \
	TIMING_REPORT=$(abspath $(2)) \
	  $(LAYPNR) -exit -no_init -no_splash flow/report_timing.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	head -1 $(2)
endef
