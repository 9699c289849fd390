# ==============================================================================
# Makefile: carillon build from RTL to layout
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 8
LAGS         ?= 20
SCAN_CHAINS  ?= 16

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SDC_FUNC  ?= constraints/carillon_func.sdc
SDC_SHIFT ?= constraints/carillon_shift.sdc
SYNTH_SDC ?= $(SDC_FUNC)
FLOW_SDC  ?= $(SDC_FUNC)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
BUILD     ?= build/carillon
STAMPS    := $(BUILD)/stamps
NETLIST   := $(BUILD)/synth/carillon.v
ORFS_HOME := $(BUILD)/orfs

include tools/flow.mk

FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_FILES     := flow/config.mk flow/place.tcl flow/scan_stitch.tcl flow/release_halos.tcl flow/report_timing.tcl

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage is
# redone on new content and never on a new date alone.
# $(1): files, $(2): settings that also count
define stamp
	mkdir -p $(dir $@)
	{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.inputs: FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	@$(call stamp,$(RTL) $(SYNTH_SDC) tools/synth.tcl tools/flow.mk,$(LAGS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_AIM))

$(STAMPS)/floorplan.inputs: $(NETLIST) FORCE
	@$(call stamp,$(NETLIST) $(FLOW_SDC) $(FLOORPLAN_FILES) tools/flow.mk,$(NUM_CORES))

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	@$(call stamp,$(STAMPS)/floorplan.inputs $(PLACE_FILES),$(SCAN_CHAINS))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.inputs
	$(call synthesize,$@,$(BUILD)/synth)

# ------------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ------------------------------------------------------------------------------
.PHONY: floorplan
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	rm -f $(ORFS_RESULTS)/[1-6]_*
	$(call layout,do-1_synth do-floorplan)
	$(call write_def,$(ORFS_RESULTS)/2_floorplan.odb,$(BUILD)/floorplan.def)
	touch $@

# ------------------------------------------------------------------------------
# Placement and scan stitching
# ------------------------------------------------------------------------------
.PHONY: place
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	rm -f $(ORFS_RESULTS)/[3-6]_*
	$(call layout,do-place)
	$(call write_def,$(ORFS_RESULTS)/3_3_place_gp_unstitched.odb,$(BUILD)/global_place.def)
	$(call write_def,$(ORFS_RESULTS)/3_3_place_gp.odb,$(BUILD)/scan_stitch.def)
	$(call write_def,$(ORFS_RESULTS)/3_place.odb,$(BUILD)/place.def)
	$(call report_timing,$(ORFS_RESULTS)/3_place.odb,$(BUILD)/place_timing.rpt)
	touch $@

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------
.PHONY: cts route final
cts route final: place
	@echo "$@: not built yet"; exit 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-selftest
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
                  --placed $(BUILD)/place.def --lef $(PLATFORM_DIR)/lef --chains $(SCAN_CHAINS)

check-floorplan: $(STAMPS)/place.done
	$(FLOORPLAN_CHECK) --config flow/config.mk

# The check must refuse settings that route signals above M7.
check-floorplan-selftest: $(STAMPS)/place.done
	if $(FLOORPLAN_CHECK) --config tests/cases/floorplan_settings_bad.mk > $(BUILD)/check_selftest.log; then \
	  cat $(BUILD)/check_selftest.log; echo "floorplan check passed a bad input"; exit 1; fi
	grep -q "MAX_ROUTING_LAYER is M9" $(BUILD)/check_selftest.log
	echo "floorplan check refused tests/cases/floorplan_settings_bad.mk"

.PHONY: clean
clean:
	rm -rf $(BUILD)
