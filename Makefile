# ==============================================================================
# Makefile: carillon build from RTL to layout
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := gds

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
include tools/equiv.mk

FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pin_slot.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_FILES     := flow/config.mk flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/release_halos.tcl flow/lock_spares.tcl \
                   flow/report_timing.tcl
CTS_FILES       := flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/place.tcl flow/slvt_swap.tcl \
                   $(wildcard constraints/*.sdc)
GRT_FILES       := flow/config.mk flow/global_route.tcl flow/downsize.tcl flow/slvt_swap.tcl
ROUTE_FILES     := flow/config.mk
LEAKAGE_FILES   := flow/leakage_eco.tcl $(wildcard constraints/*.sdc)
VIEW_FILES      := flow/views.tcl flow/timing_model.tcl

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

# Pictures come from OpenROAD, which reads the stage's DEF.
# $(1): DEF, $(2): picture
define picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(1) IMAGE_PNG=$(2) \
	  openroad -no_splash -exit flow/save_image.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.inputs: FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	@$(call stamp,$(RTL) $(SYNTH_SDC) tools/synth.tcl tools/flow.mk,$(LAGS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_AIM))

$(STAMPS)/floorplan.inputs: $(NETLIST) FORCE
	@$(call stamp,$(NETLIST) $(FLOW_SDC) $(FLOORPLAN_FILES) tools/flow.mk,$(NUM_CORES) $(CORE_UTILIZATION) $(CARILLON_OUTLINE_UNITS))

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	@$(call stamp,$(STAMPS)/floorplan.inputs $(PLACE_FILES),$(SCAN_CHAINS) $(PLACE_DENSITY))

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	@$(call stamp,$(STAMPS)/place.inputs $(CTS_FILES),$(CTS_ARGS) $(HOLD_REPAIR_ARGS) $(CARILLON_TREE_VT))

$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	@$(call stamp,$(STAMPS)/cts.inputs $(GRT_FILES),$(HOLD_REPAIR_ARGS))

$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	@$(call stamp,$(STAMPS)/grt.inputs $(ROUTE_FILES),)

$(STAMPS)/leakage.inputs: $(STAMPS)/final.done FORCE
	@$(call stamp,$(STAMPS)/route.inputs $(LEAKAGE_FILES),$(LEAKAGE_SETUP_GUARD) $(LEAKAGE_HOLD_GUARD))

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
# Trial outlines
# ------------------------------------------------------------------------------
# Each trial takes the scan netlist from the floorplan to global routing in a
# build folder of its own, at a starting utilization (percent) whose fit sets
# the outline, and a placement density ten and a half points over its
# standard-cell density outside the macros, as the fixed outline's was. The
# synthesized netlist is shared. tools/trial_table.py writes their figures.
TRIALS      ?= 70:0.71 73:0.75 76:0.78 79:0.82 82:0.85 85:0.90 88:0.94
TRIAL_ROOT  ?= build/trials
TRIAL_CORES ?= 1

.PHONY: trials
trials: $(NETLIST)
	status=0; \
	for trial in $(TRIALS); do \
	  utilization=$${trial%%:*}; density=$${trial##*:}; folder=$(TRIAL_ROOT)/u$$utilization/carillon; \
	  mkdir -p $$folder/synth $$folder/stamps; \
	  cp $(NETLIST) $$folder/synth/carillon.v; cp $(STAMPS)/synth.inputs $$folder/stamps/synth.inputs; \
	  $(MAKE) --no-print-directory grt BUILD=$$folder NUM_CORES=$(TRIAL_CORES) CORE_UTILIZATION=$$utilization \
	    CARILLON_OUTLINE_UNITS= PLACE_DENSITY=$$density > $(TRIAL_ROOT)/u$$utilization.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { echo "a trial failed: see $(TRIAL_ROOT)/u*.log"; exit 1; }
	python3 tools/trial_table.py $(foreach t,$(TRIALS),$(TRIAL_ROOT)/u$(firstword $(subst :, ,$(t)))/carillon) \
	  --out $(TRIAL_ROOT)/trials.rst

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
# Clock tree, hold and setup repair
# ------------------------------------------------------------------------------
.PHONY: cts
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	rm -f $(ORFS_RESULTS)/[4-6]_*
	$(call layout,do-cts)
	$(call write_def,$(ORFS_RESULTS)/4_cts.odb,$(BUILD)/cts.def)
	$(call stage_timing,$(ORFS_RESULTS)/4_cts.odb,$(BUILD)/cts_timing.rpt,placement)
	$(call picture,$(BUILD)/cts.def,$(BUILD)/cts.png)
	touch $@

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
.PHONY: grt
grt: $(STAMPS)/grt.done

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	rm -f $(ORFS_RESULTS)/[5-6]_*
	$(call layout,do-grt)
	$(call stage_timing,$(ORFS_RESULTS)/5_1_grt.odb,$(BUILD)/grt_timing.rpt,global_routing)
	grep -h 'GRT-0096\|overflow' $(ORFS_LOGS)/5_1_grt.log | tail -3
	touch $@

# ------------------------------------------------------------------------------
# Detailed routing and fill
# ------------------------------------------------------------------------------
.PHONY: route
route: $(STAMPS)/route.done

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	rm -f $(ORFS_RESULTS)/5_[2-9]_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(call layout,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	grep -h 'DRT-0199\|Number of violations' $(ORFS_LOGS)/5_2_route.log | tail -2
	touch $@

# ------------------------------------------------------------------------------
# Final database, netlist, parasitics and DEF
# ------------------------------------------------------------------------------
.PHONY: final
final: $(STAMPS)/final.done

$(STAMPS)/final.done: $(STAMPS)/route.done
	rm -f $(ORFS_RESULTS)/6_*
	$(call layout,do-finish)
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(NETLIST) $(BUILD)/synth.v
	$(call extract_final,$(ORFS_RESULTS)/6_final.def,$(ORFS_RESULTS)/6_final_rcx.spef)
	$(call stage_timing,$(ORFS_RESULTS)/6_final.odb,$(BUILD)/final_timing.rpt,$(ORFS_RESULTS)/6_final_rcx.spef)
	$(call picture,$(BUILD)/final.def,$(BUILD)/final.png)
	touch $@

# ------------------------------------------------------------------------------
# Leakage recovery on the routed database
# ------------------------------------------------------------------------------
# SLVT cells take their LVT twins where slack allows. The final database, DEF,
# netlist and SPEF then come from the swapped database, in place of the routed
# ones, and final_timing.rpt keeps the routed database's timing.
.PHONY: leakage
leakage: $(STAMPS)/leakage.done

$(STAMPS)/leakage.done: $(STAMPS)/leakage.inputs $(STAMPS)/final.done
	rm -rf $(FINAL_RESULTS)
	$(call leakage_eco,$(ORFS_RESULTS)/6_final.odb,$(ORFS_RESULTS)/6_final_rcx.spef,$(FINAL_RESULTS)/6_1_fill.odb,$(BUILD)/leakage.rpt)
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_final.sdc
	$(call final_layout,do-6_report)
	cp $(FINAL_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(FINAL_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(FINAL_RESULTS)/6_final.v $(BUILD)/final.v
	$(call extract_final,$(FINAL_RESULTS)/6_final.def,$(FINAL_RESULTS)/6_final_rcx.spef)
	$(call stage_timing,$(FINAL_RESULTS)/6_final.odb,$(BUILD)/leakage_timing.rpt,$(FINAL_RESULTS)/6_final_rcx.spef)
	$(call picture,$(BUILD)/final.def,$(BUILD)/final.png)
	touch $@

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# flow/spares.tcl places the field after the scan stitch. The committed list
# holds every spare of the final layout; check-spares writes the list afresh
# and fails on any difference, on a missing, moved or resized spare, on an
# input off its tie net, on an output that drives anything, and on a kind
# whose reach from the layout's cells passes SPARE_REACH_LIMIT um at the reach
# table's precision of 0.1 um. The field's design reaches 15.525 um at the
# west core edge: aoi22 in release 1.3, oai21 in release 2.0.
SPARE_DEF         ?= $(BUILD)/final.def
SPARE_CSV         := views/carillon_spares.csv
SPARE_REACH_LIMIT ?= 15.5
SPARE_LIST         = python3 scripts/spare_list.py --lef-dir $(PLATFORM_DIR)/lef
SPARE_RECORD       = python3 scripts/spare_record.py --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM

.PHONY: spare-list check-spares check-spares-selftest spare-reach spare-picture spare-table
spare-list: $(STAMPS)/eco.done
	$(SPARE_LIST) write $(SPARE_DEF) --list $(SPARE_CSV)

check-spares: $(STAMPS)/eco.done
	$(SPARE_LIST) check $(SPARE_DEF) --list $(SPARE_CSV) --fresh $(BUILD)/spares.csv --placed $(BUILD)/place.def
	$(SPARE_LIST) reach $(SPARE_DEF) --reach-limit $(SPARE_REACH_LIMIT)

# The check passes the small layout of its list and refuses the bad one, in
# which one spare is missing, one moved by 7 um, one resized, one input is on
# a logic net and one output drives a gate. With a plan it passes a layout
# with two used spares. It refuses a layout in which a used input is on the
# wrong net, a spare that the plan uses is still tied and open and a free spare
# is off its tie net, and it refuses a list that marks a free spare used. The
# used step fails once its limit is below the reach of the good layout.
SPARE_SELFTEST = $(BUILD)/spares_selftest
check-spares-selftest:
	mkdir -p $(BUILD)
	$(SPARE_LIST) check tests/cases/spares_good.def --list tests/cases/spares_good.csv
	status=0; $(SPARE_LIST) check tests/cases/spares_bad.def --list tests/cases/spares_good.csv \
	  --placed tests/cases/spares_good.def > $(SPARE_SELFTEST).log 2>&1 || status=$$?; \
	cat $(SPARE_SELFTEST).log; \
	test $$status -eq 1 || { echo "the spare check gave exit $$status on a bad layout"; exit 1; }
	grep -q '^FAIL spare_d000_xor2_0 is missing' $(SPARE_SELFTEST).log
	grep -q '^FAIL spare_d000_nand2_0 moved from' $(SPARE_SELFTEST).log
	grep -q '^FAIL spare_d000_nand2_0 moved 7.02 um since placement' $(SPARE_SELFTEST).log
	grep -q '^FAIL spare_d000_inv_0 is resized' $(SPARE_SELFTEST).log
	grep -q '^FAIL spare_d000_sdfh_0/D is on n1, not on a tie net' $(SPARE_SELFTEST).log
	grep -q '^FAIL spare_d000_nor2_0/Y drives _8_/B' $(SPARE_SELFTEST).log
	echo "spare check refused tests/cases/spares_bad.def"

	$(SPARE_LIST) check tests/cases/spares_used_good.def --list tests/cases/spares_used_good.csv \
	  --plan tests/cases/spares_used_good.json --placed tests/cases/spares_good.def
	status=0; $(SPARE_LIST) check tests/cases/spares_used_bad.def --list tests/cases/spares_used_bad.csv \
	  --plan tests/cases/spares_used_bad.json > $(SPARE_SELFTEST)_plan.log 2>&1 || status=$$?; \
	cat $(SPARE_SELFTEST)_plan.log; \
	test $$status -eq 1 || { echo "the spare check gave exit $$status on a layout that lacks its plan"; exit 1; }
	grep -q '^FAIL spare_d000_nand2_0/B is on n1, the plan gives n2 for ctrl_gate' $(SPARE_SELFTEST)_plan.log
	grep -q '^FAIL spare_d000_inv_0/A is on spare_d000_tie, the plan gives eco_ctrl for ctrl_true' \
	  $(SPARE_SELFTEST)_plan.log
	grep -q '^FAIL spare_d000_inv_0/A of ctrl_true is still on the tie net spare_d000_tie' $(SPARE_SELFTEST)_plan.log
	grep -q '^FAIL spare_d000_inv_0/Y of ctrl_true drives nothing' $(SPARE_SELFTEST)_plan.log
	grep -q '^FAIL spare_d000_nor2_0/A is on n2, not on a tie net' $(SPARE_SELFTEST)_plan.log
	status=0; $(SPARE_LIST) check tests/cases/spares_used_good.def --list tests/cases/spares_used_bad.csv \
	  --plan tests/cases/spares_used_good.json > $(SPARE_SELFTEST)_list.log 2>&1 || status=$$?; \
	cat $(SPARE_SELFTEST)_list.log; \
	test $$status -eq 1 || { echo "the spare check gave exit $$status on a list that the plan contradicts"; exit 1; }
	grep -q '^FAIL spare_d000_inv_0 is used by ctrl_true in the list and free by the plan' $(SPARE_SELFTEST)_list.log
	echo "spare check refused tests/cases/spares_used_bad.def and tests/cases/spares_used_bad.csv"

	$(SPARE_LIST) reach tests/cases/spares_used_good.def --plan tests/cases/spares_used_good.json \
	  > $(SPARE_SELFTEST)_reach.log
	cat $(SPARE_SELFTEST)_reach.log
	grep -Eq '^nand2 +0 +1 +- +-$$' $(SPARE_SELFTEST)_reach.log
	grep -Eq '^inv +1 +0 ' $(SPARE_SELFTEST)_reach.log
	$(SPARE_LIST) used tests/cases/spares_used_good.def --plan tests/cases/spares_used_good.json --limit 15
	status=0; $(SPARE_LIST) used tests/cases/spares_used_good.def --plan tests/cases/spares_used_good.json \
	  --limit 2 > $(SPARE_SELFTEST)_use.log 2>&1 || status=$$?; \
	cat $(SPARE_SELFTEST)_use.log; \
	test $$status -eq 1 || { echo "the spare use step gave exit $$status over its limit"; exit 1; }
	grep -q '^FAIL ctrl_bit (spare_d000_sdfh_0) reaches 2.82 um on QN (eco_ctrl_q), more than 2 um' \
	  $(SPARE_SELFTEST)_use.log
	grep -q '^FAIL ctrl_gate (spare_d000_nand2_0) reaches 2.63 um on Y (eco_ctrl), more than 2 um' \
	  $(SPARE_SELFTEST)_use.log
	echo "spare use step refused a reach over its limit"
	$(SPARE_LIST) reach tests/cases/spares_good.def --reach-limit 15.5
	status=0; $(SPARE_LIST) reach tests/cases/spares_good.def --reach-limit 2.1 \
	  > $(SPARE_SELFTEST)_reach_limit.log 2>&1 || status=$$?; \
	cat $(SPARE_SELFTEST)_reach_limit.log; \
	test $$status -eq 1 || { echo "the reach step gave exit $$status over its limit"; exit 1; }
	grep -q '^FAIL nand2 reaches 2.6 um, more than 2.1 um' $(SPARE_SELFTEST)_reach_limit.log
	grep -q '^SPARE REACH FAIL: 3 kinds over 2.1 um' $(SPARE_SELFTEST)_reach_limit.log
	echo "spare reach step refused a reach over its limit"

# Reach of each kind from the free spares, and the share of the standard-cell area
spare-reach: $(STAMPS)/eco.done
	$(SPARE_LIST) reach $(SPARE_DEF)

# doc/spares.png, and the table by master and unit region at TT
spare-picture: $(STAMPS)/eco.done
	$(SPARE_RECORD) picture $(SPARE_DEF) --png doc/spares.png

spare-table: $(STAMPS)/eco.done
	$(SPARE_RECORD) table $(SPARE_DEF) --rst doc/spare_table.rst

# ------------------------------------------------------------------------------
# Port shapes of the reference abstract
# ------------------------------------------------------------------------------
# flow/pin_slot.tcl is written from release 2.0's committed abstract, whose
# pins releases 1.0 to 2.0 share, and from the macro boxes of release 1.3's
# final layout (make start), whose floorplan release 2.0 kept. pins.tcl maps
# every port onto the current outline's edges.
SLOT_COMMIT ?= dc121d7
SLOT_DEF    ?= $(START_BUILD)/final.def

.PHONY: pin-slot
pin-slot: $(STAMPS)/start.done
	mkdir -p $(BUILD)
	git show $(SLOT_COMMIT):views/carillon.lef > $(BUILD)/slot.lef
	python3 scripts/pin_slot.py $(BUILD)/slot.lef --def $(SLOT_DEF) --lef-dir $(PLATFORM_DIR)/lef --out flow/pin_slot.tcl \
	  --source "views/carillon.lef of release 2.0 (commit $(SLOT_COMMIT)) and the SRAM places of release 1.3's final layout (make start)"

# ------------------------------------------------------------------------------
# Port edges and order against release 2.0
# ------------------------------------------------------------------------------
# Every port of PIN_ORDER_LEF must lie on its edge of release 2.0's abstract
# and come in the same order along it, and clk at the centre of the south
# edge. The check also prints how far the ports lie from their reference
# places scaled by the edge's length.
PIN_ORDER_COMMIT ?= dc121d7
PIN_ORDER_LEF    ?= views/carillon.lef
PIN_ORDER_OUT    ?= build/pin-order
PIN_ORDER         = python3 scripts/pin_order.py $(PIN_ORDER_OUT)/release20.lef

.PHONY: check-pin-order check-pin-order-selftest
$(PIN_ORDER_OUT)/release20.lef: FORCE
	mkdir -p $(PIN_ORDER_OUT)
	git show $(PIN_ORDER_COMMIT):views/carillon.lef > $@

check-pin-order: $(PIN_ORDER_OUT)/release20.lef
	$(PIN_ORDER) $(PIN_ORDER_LEF) --names "release 2.0" "$(PIN_ORDER_LEF)"

# The check must refuse the same abstract with two west-edge ports swapped.
check-pin-order-selftest: $(PIN_ORDER_OUT)/release20.lef
	sed -e 's/^\(  PIN\|  END\) layer_data\[5\]$$/\1 @@/' \
	    -e 's/^\(  PIN\|  END\) layer_data\[9\]$$/\1 layer_data[5]/' \
	    -e 's/^\(  PIN\|  END\) @@$$/\1 layer_data[9]/' $(PIN_ORDER_LEF) > $(PIN_ORDER_OUT)/swapped.lef
	cmp -s $(PIN_ORDER_LEF) $(PIN_ORDER_OUT)/swapped.lef && { echo "the swap changed nothing"; exit 1; } || true
	status=0; $(PIN_ORDER) $(PIN_ORDER_OUT)/swapped.lef --names "release 2.0" swapped > $(PIN_ORDER_OUT)/selftest.log 2>&1 || status=$$?; \
	cat $(PIN_ORDER_OUT)/selftest.log; \
	test $$status -eq 1 || { echo "the pin order check gave exit $$status on two swapped ports"; exit 1; }
	grep -q '^FAIL west: port [0-9]* along the edge is layer_data\[9\], release 2.0 has layer_data\[5\] there$$' \
	  $(PIN_ORDER_OUT)/selftest.log
	echo "pin order check refused $(PIN_ORDER_LEF) with layer_data[5] and layer_data[9] swapped"

# ------------------------------------------------------------------------------
# Outline and pins against release 3.0
# ------------------------------------------------------------------------------
# Release 3.1 keeps release 3.0's outline and pins, so the MACRO statements of
# LEF_PINS_LEF (SIZE, CLASS, FOREIGN, ORIGIN) and every PIN (direction, use
# and each PORT's layers and shapes) must equal those of release 3.0's
# abstract. Only OBS and lines outside the MACRO may differ, and a statement
# that the check does not read fails it.
LEF_PINS_COMMIT ?= f728933
LEF_PINS_LEF    ?= views/carillon.lef
LEF_PINS_OUT    ?= build/lef-pins
LEF_PINS         = python3 scripts/lef_pins.py

.PHONY: check-lef-pins check-lef-pins-selftest
$(LEF_PINS_OUT)/release30.lef: FORCE
	mkdir -p $(LEF_PINS_OUT)
	git show $(LEF_PINS_COMMIT):views/carillon.lef > $@

check-lef-pins: $(LEF_PINS_OUT)/release30.lef
	$(LEF_PINS) $(LEF_PINS_OUT)/release30.lef $(LEF_PINS_LEF) --names "release 3.0" "$(LEF_PINS_LEF)"

# Each copy of LEF_PINS_LEF is compared with LEF_PINS_LEF itself, so the
# self-test holds whether or not that abstract still matches release 3.0.
# Arguments: copy name, expected exit status, expected line.
define lef_pins_case
cmp -s $(LEF_PINS_LEF) $(LEF_PINS_OUT)/$(1).lef && { echo "$(1).lef equals $(LEF_PINS_LEF)"; exit 1; } || true
status=0; $(LEF_PINS) $(LEF_PINS_LEF) $(LEF_PINS_OUT)/$(1).lef --names "$(LEF_PINS_LEF)" $(1) \
  > $(LEF_PINS_OUT)/$(1).log 2>&1 || status=$$?; \
cat $(LEF_PINS_OUT)/$(1).log; \
test $$status -eq $(2) || { echo "the LEF pin check gave exit $$status on $(1).lef"; exit 1; }; \
grep -q '$(3)' $(LEF_PINS_OUT)/$(1).log || { echo "$(1).log lacks the expected line"; exit 1; }
endef

# Copies: the first RECT of tx_hold moved 0.144 um east, the width grown by
# 0.216 um, an unknown statement in tx_hold, every PIN removed, and only OBS
# and the first line changed.
check-lef-pins-selftest:
	mkdir -p $(LEF_PINS_OUT)
	awk '$$1 == "PIN" && $$2 == "tx_hold" { inside = 1 } inside && !done && $$1 == "RECT" { printf "        RECT  %.3f %s %.3f %s ;\n", $$2 + 0.144, $$3, $$4 + 0.144, $$5; done = 1; next } { print }' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_OUT)/moved.lef
	$(call lef_pins_case,moved,1,^FAIL pin tx_hold: [^ ]* RECT [0-9. ]* moved to [^ ]* RECT [0-9. ]*$$)

	awk '$$1 == "SIZE" { printf "  SIZE %.3f BY %s ;\n", $$2 + 0.216, $$4; next } { print }' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_OUT)/size.lef
	$(call lef_pins_case,size,1,^FAIL macro [^ ]*: SIZE [0-9.]* BY [0-9.]* changed to [0-9.]* BY [0-9.]*$$)

	awk '{ print } $$1 == "PIN" && $$2 == "tx_hold" { print "    ANTENNAMODEL OXIDE1 ;" }' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_OUT)/statement.lef
	$(call lef_pins_case,statement,1,^ERROR .*: unparsed statement in PIN tx_hold .ANTENNAMODEL OXIDE1.$$)

	awk '$$1 == "PIN" { name = $$2 } name == "" { print } $$1 == "END" && $$2 == name { name = "" }' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_OUT)/no_pins.lef
	$(call lef_pins_case,no_pins,1,^ERROR .*: MACRO [^ ]* has no PIN$$)

	sed -e '1s/.*/# Abstract with its OBS changed/' -e '/^  OBS$$/,/^  END$$/s/RECT  0 0 /RECT  0.048 0.048 /' \
	    -e '/^  OBS$$/a LAYER M8 ;' -e '/^  OBS$$/a RECT 1 1 2 2 ;' $(LEF_PINS_LEF) > $(LEF_PINS_OUT)/obs.lef
	$(call lef_pins_case,obs,0,^LEF PINS PASS$$)
	echo "LEF pin check refused a moved RECT, a changed SIZE, an unknown statement and no pins, and passed changed OBS"

# ------------------------------------------------------------------------------
# Start: the routed layout of release 1.3
# ------------------------------------------------------------------------------
# Release 1.3, whose pins releases 1.4 and 2.0 kept, is rebuilt from this
# checkout's own history, in a folder of its own, and its final DEF must equal
# the signed-off one. The [frozen] table of the sign-off holds release 3.0's
# pin order to it.
START_COMMIT  ?= 9006ee404f4ffce0c00829414eb31ed08de83b91
START_DEF_SHA ?= ceb50a7ed5c3704b1b2398aaa3556ba832e70d52da538de3c67fa59378a22c3c
START_SRC     := build/start/src
START_BUILD   := $(START_SRC)/build/carillon
# The router repeats exactly at a fixed thread count, and release 1.3 was
# signed off at eight.
START_CORES   := 8

.PHONY: start
start: $(STAMPS)/start.done

$(STAMPS)/start.inputs: FORCE
	@$(call stamp,/dev/null,$(START_COMMIT) $(START_DEF_SHA) $(START_CORES))

$(STAMPS)/start.done: $(STAMPS)/start.inputs
	git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release 1.3 (commit $(START_COMMIT)) is not in this checkout's history, so the slot has no start"; exit 1; }
	rm -rf $(START_SRC)
	mkdir -p $(START_SRC)
	git archive $(START_COMMIT) | tar -x -C $(START_SRC)
	$(MAKE) -C $(START_SRC) eco NUM_CORES=$(START_CORES)
	echo "$(START_DEF_SHA)  $(START_BUILD)/final.def" | sha256sum --check --strict \
	  || { echo "the rebuilt start differs from the final DEF of release 1.3"; exit 1; }
	touch $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
.PHONY: gds
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(STAMPS)/eco.done
	$(call eco_layout,do-gds)
	cp $(ECO_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# ECO round on the routed database
# ------------------------------------------------------------------------------
# The swapped database is read with the final extraction, which times as the
# sign-off does, and what is left of slew, setup and hold is repaired and
# routed again. ORFS then writes the final database, DEF, netlist and SPEF of
# the eco variant, which stand in for the leakage stage's.
ECO_DIR   := $(BUILD)/eco
ECO_FILES := flow/eco.tcl flow/global_route.tcl flow/extract.tcl flow/slvt_swap.tcl $(wildcard constraints/*.sdc)
# The round's SLVT twins aim at 2 ps on sign-off's extraction, which the
# final timing follows within about 1 ps, under the share of flow/config.mk.
ECO_SLVT_TARGET    ?= 2
ECO_SLVT_MAX_SHARE ?= 0.20

.PHONY: eco
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.inputs: $(STAMPS)/leakage.done FORCE
	@$(call stamp,$(STAMPS)/leakage.inputs $(ECO_FILES),$(ECO_HOLD_MARGIN) $(HOLD_REPAIR_ARGS) $(ECO_SLVT_TARGET) $(ECO_SLVT_MAX_SHARE))

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	rm -rf $(ECO_DIR) $(ECO_RESULTS)
	mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	$(call eco_round,$(FINAL_RESULTS)/6_final.odb,$(FINAL_RESULTS)/6_final_rcx.spef,$(FINAL_RESULTS)/6_final_rcx.spef,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_DIR))
	cp $(FINAL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FINAL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call eco_layout,do-6_report)
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/final.v
	$(call extract_final,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final_rcx.spef)
	$(call stage_timing,$(ECO_RESULTS)/6_final.odb,$(BUILD)/eco_timing.rpt,$(ECO_RESULTS)/6_final_rcx.spef)
	$(call picture,$(BUILD)/final.def,$(BUILD)/final.png)
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The writer's first line in the LEF, Liberty and SDC views gives way to one
# that names this target, so the committed copies say what wrote them.
RELEASE_VIEWS := carillon.lef carillon_ss.lib carillon_ff.lib carillon.sdc

.PHONY: views
views: $(BUILD)/final.gds $(VIEW_FILES) scripts/view_header.py
	$(call views,$(BUILD)/final.odb,$(BUILD)/views)
	cp $(BUILD)/final.gds $(BUILD)/views/carillon.gds
	python3 scripts/view_header.py $(addprefix $(BUILD)/views/,$(RELEASE_VIEWS))

# views/ holds the committed copies, which the sign-off's rebuilt check
# compares with a fresh make views.
.PHONY: release-views
release-views:
	python3 scripts/view_header.py --check $(addprefix $(BUILD)/views/,$(RELEASE_VIEWS))
	mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(RELEASE_VIEWS)) views/

# ------------------------------------------------------------------------------
# Chip read of the hand-off views
# ------------------------------------------------------------------------------
# A small chip top (tests/cases/chip_top.v) reads views/ at SS and at FF, one
# corner a session, and times a register into layer_data[0] and one out of
# dac_data[0]. A missing report, a path without a check or a LEF pin that the
# Liberty lacks fails.
VIEWS_CHECK := build/views-check
CHIP_READ    = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/chip_read.tcl

.PHONY: views-check views-check-selftest
views-check:
	mkdir -p $(VIEWS_CHECK)
	for corner in SS FF; do \
	  report=$(VIEWS_CHECK)/chip_$$corner.rpt; log=$(VIEWS_CHECK)/chip_$$corner.log; rm -f $$report; \
	  CHIP_CORNER=$$corner CHIP_REPORT=$$report $(CHIP_READ) > $$log 2>&1 \
	    || { grep -v 'STA-1212' $$log | tail -20; exit 1; }; \
	  if grep 'missing from liberty' $$log; then exit 1; fi; \
	  test -s $$report || { echo "missing report $$report"; exit 1; }; \
	  test $$(grep -c '^path ' $$report) -eq 8 || { echo "$$report: expected 8 paths"; exit 1; }; \
	  if grep -q 'No paths found' $$report; then echo "$$report: a path was not found"; exit 1; fi; \
	  grep '^corner\|^path ' $$report; \
	done

# The chip read must refuse a block model without the layer ports.
views-check-selftest:
	mkdir -p $(VIEWS_CHECK)
	status=0; CHIP_CORNER=SS CHIP_BLOCK_LIB=tests/cases/chip_block_no_layer.lib \
	  CHIP_REPORT=$(VIEWS_CHECK)/selftest.rpt $(CHIP_READ) > $(VIEWS_CHECK)/selftest.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "chip read gave exit code $$status on a bad model"; exit 1; }
	grep -q '^ERROR: input path has no setup check' $(VIEWS_CHECK)/selftest.log
	echo "chip read refused tests/cases/chip_block_no_layer.lib"

# ------------------------------------------------------------------------------
# Timing models against a flat reading
# ------------------------------------------------------------------------------
# A chip top (MODEL_FLAT_TOP) with a register at one port of each interface
# reads the block at SS and at FF, one session each, once through the Liberty
# models of MODEL_FLAT_VIEWS and once through the netlist and SPEF, without
# derate. The same paths into and out of the block are compared for setup and
# hold. A missing report, path or line fails, and so does a difference over
# MODEL_FLAT_LIMIT ps.
MODEL_FLAT_VIEWS   ?= views
MODEL_FLAT_NETLIST ?= $(BUILD)/views/carillon.v
MODEL_FLAT_SPEF    ?= $(BUILD)/views/carillon.spef
MODEL_FLAT_TOP     ?= tests/cases/model_flat_top.v
MODEL_FLAT_OUT     ?= build/model-flat
MODEL_FLAT_LIMIT   ?= 6
MODEL_FLAT_THREADS ?= 4
MODEL_FLAT_SESSION  = PLATFORM_DIR=$(PLATFORM_DIR) MODEL_FLAT_SDC=$(MODEL_FLAT_VIEWS)/carillon.sdc \
                      MODEL_FLAT_TOP=$(MODEL_FLAT_TOP) sta -no_splash -exit -threads $(MODEL_FLAT_THREADS) \
                      scripts/model_flat.tcl

.PHONY: model-flat model-flat-selftest
model-flat:
	mkdir -p $(MODEL_FLAT_OUT)
	rm -f $(MODEL_FLAT_OUT)/*.rpt
	python3 scripts/model_flat.py ports $(MODEL_FLAT_SPEF) --top $(MODEL_FLAT_TOP) --out $(MODEL_FLAT_OUT)/ports.spef
	for corner in SS FF; do \
	  lib=$(MODEL_FLAT_VIEWS)/carillon_$$(echo $$corner | tr A-Z a-z).lib; \
	  for reading in model flat; do \
	    log=$(MODEL_FLAT_OUT)/$${corner}_$$reading.log; \
	    MODEL_FLAT_CORNER=$$corner MODEL_FLAT_READING=$$reading MODEL_FLAT_LIB=$$lib \
	    MODEL_FLAT_NETLIST=$(MODEL_FLAT_NETLIST) MODEL_FLAT_SPEF=$(MODEL_FLAT_SPEF) \
	    MODEL_FLAT_PORT_SPEF=$(MODEL_FLAT_OUT)/ports.spef MODEL_FLAT_REPORT=$(MODEL_FLAT_OUT)/$${corner}_$$reading.rpt \
	      $(MODEL_FLAT_SESSION) > $$log 2>&1 || { grep -v 'Warning 1212' $$log | tail -20; exit 1; }; \
	  done; \
	done
	python3 scripts/model_flat.py compare $(MODEL_FLAT_OUT) $(if $(MODEL_FLAT_LIMIT),--limit $(MODEL_FLAT_LIMIT)) \
	  | tee $(MODEL_FLAT_OUT)/model_flat.txt

# A model that lacks input ports must stop the model reading, and the
# comparison must refuse a folder that lacks a reading.
model-flat-selftest:
	mkdir -p $(MODEL_FLAT_OUT)/selftest
	status=0; MODEL_FLAT_CORNER=SS MODEL_FLAT_READING=model MODEL_FLAT_LIB=tests/cases/chip_block_no_layer.lib \
	  MODEL_FLAT_REPORT=$(MODEL_FLAT_OUT)/selftest/SS_model.rpt $(MODEL_FLAT_SESSION) \
	  > $(MODEL_FLAT_OUT)/selftest/session.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -5 $(MODEL_FLAT_OUT)/selftest/session.log; echo "model reading passed a bad model"; exit 1; }
	grep -q '^ERROR: u_carillon has no pin ' $(MODEL_FLAT_OUT)/selftest/session.log
	status=0; python3 scripts/model_flat.py compare $(MODEL_FLAT_OUT)/selftest > $(MODEL_FLAT_OUT)/selftest/compare.log || status=$$?; \
	test $$status -eq 1 || { cat $(MODEL_FLAT_OUT)/selftest/compare.log; echo "comparison passed a missing reading"; exit 1; }
	grep -q '^MODEL FLAT ERROR: missing report' $(MODEL_FLAT_OUT)/selftest/compare.log
	echo "model reading refused tests/cases/chip_block_no_layer.lib and the comparison a missing report"

# ------------------------------------------------------------------------------
# Views against release 1.4
# ------------------------------------------------------------------------------
# Each Liberty model of views/ is compared arc by arc with the one committed at
# LIB_COMPARE_COMMIT (release 1.4, the 1,474.56 MHz grade), and the SDC line
# by line. LIB_COMPARE_VIEWS names another folder of views, such as a fresh
# make views.
LIB_COMPARE_COMMIT ?= 44dd718
LIB_COMPARE_OUT    ?= build/lib-compare
LIB_COMPARE_VIEWS  ?= views
LIB_COMPARE         = python3 scripts/lib_compare.py

.PHONY: lib-compare lib-compare-selftest
lib-compare:
	mkdir -p $(LIB_COMPARE_OUT)
	for corner in ss ff; do \
	  git show $(LIB_COMPARE_COMMIT):views/carillon_$$corner.lib > $(LIB_COMPARE_OUT)/release14_$$corner.lib; \
	  $(LIB_COMPARE) $(LIB_COMPARE_OUT)/release14_$$corner.lib $(LIB_COMPARE_VIEWS)/carillon_$$corner.lib \
	    --names "release 1.4" "$(LIB_COMPARE_VIEWS)" > $(LIB_COMPARE_OUT)/$$corner.txt \
	    || { cat $(LIB_COMPARE_OUT)/$$corner.txt; exit 1; }; \
	  echo "$$corner: $$(grep -m1 '^Largest change' $(LIB_COMPARE_OUT)/$$corner.txt)"; \
	done
	git show $(LIB_COMPARE_COMMIT):views/carillon.sdc > $(LIB_COMPARE_OUT)/release14.sdc
	status=0; diff $(LIB_COMPARE_OUT)/release14.sdc $(LIB_COMPARE_VIEWS)/carillon.sdc \
	  > $(LIB_COMPARE_OUT)/sdc.diff || status=$$?; \
	test $$status -le 1 || exit 1; \
	echo "sdc: $$(grep -c '^<' $(LIB_COMPARE_OUT)/sdc.diff || true) lines of release 1.4 differ" \
	  | tee $(LIB_COMPARE_OUT)/sdc.txt

# The two small models differ by 3.25 ps in one cell_rise value, by 0.5 ps in
# one bus bit, by a pin that only the new one has and by an arc that only the
# old one has. A model cut short inside its cell must stop the comparison.
lib-compare-selftest:
	mkdir -p $(LIB_COMPARE_OUT)
	$(LIB_COMPARE) tests/cases/lib_compare_old.lib tests/cases/lib_compare_new.lib \
	  > $(LIB_COMPARE_OUT)/selftest.txt || { cat $(LIB_COMPARE_OUT)/selftest.txt; exit 1; }
	grep -qx 'Largest change: 3.25 ps, dout rising_edge from clk, cell_rise\[0,1\] 226.25 -> 229.5' \
	  $(LIB_COMPARE_OUT)/selftest.txt
	grep -qx 'Arcs changed: 2 of 7 compared' $(LIB_COMPARE_OUT)/selftest.txt
	grep -Eq '^ +2 +0\.5 +cell_fall +1,2 +233 +233\.5 +dbus\[0\] rising_edge from clk$$' $(LIB_COMPARE_OUT)/selftest.txt
	grep -qx 'Pins only in the new model: 1' $(LIB_COMPARE_OUT)/selftest.txt
	grep -qx '  ready (1 arc)' $(LIB_COMPARE_OUT)/selftest.txt
	grep -qx '  din hold_rising from clk' $(LIB_COMPARE_OUT)/selftest.txt
	$(LIB_COMPARE) tests/cases/lib_compare_old.lib tests/cases/lib_compare_old.lib \
	  > $(LIB_COMPARE_OUT)/selftest_same.txt
	grep -qx 'Largest change: 0 ps, .*' $(LIB_COMPARE_OUT)/selftest_same.txt
	head -n 100 tests/cases/lib_compare_new.lib > $(LIB_COMPARE_OUT)/selftest_truncated.lib
	status=0; $(LIB_COMPARE) tests/cases/lib_compare_old.lib $(LIB_COMPARE_OUT)/selftest_truncated.lib \
	  > $(LIB_COMPARE_OUT)/selftest_truncated.txt || status=$$?; \
	cat $(LIB_COMPARE_OUT)/selftest_truncated.txt; \
	test $$status -eq 1 || { echo "the comparison gave exit $$status on a truncated model"; exit 1; }
	grep -q '^LIB COMPARE ERROR: .*selftest_truncated.lib: file ends inside ' $(LIB_COMPARE_OUT)/selftest_truncated.txt
	echo "comparison found 3.25 ps in tests/cases/lib_compare_new.lib and refused a truncated model"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-selftest
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
                  --placed $(BUILD)/place.def --lef $(PLATFORM_DIR)/lef --chains $(SCAN_CHAINS)

# The chains are ordered again once the tree stands, so the clock-tree and
# final layouts are held to the tree order as well.
check-floorplan: $(STAMPS)/eco.done
	$(FLOORPLAN_CHECK) --ordered $(BUILD)/cts.def --ordered $(BUILD)/final.def --config flow/config.mk \
	  --pending signoff/pending

# The check must refuse settings that route signals above M7, and chains in
# the placement order, which leave clock gates and come back to them.
check-floorplan-selftest: $(STAMPS)/place.done
	if $(FLOORPLAN_CHECK) --config tests/cases/floorplan_settings_bad.mk > $(BUILD)/check_selftest.log; then \
	  cat $(BUILD)/check_selftest.log; echo "floorplan check passed a bad input"; exit 1; fi
	grep -q "MAX_ROUTING_LAYER is M9" $(BUILD)/check_selftest.log
	echo "floorplan check refused tests/cases/floorplan_settings_bad.mk"
	if $(FLOORPLAN_CHECK) --config flow/config.mk --ordered $(BUILD)/place.def > $(BUILD)/check_selftest_order.log; then \
	  cat $(BUILD)/check_selftest_order.log; echo "floorplan check passed chains out of tree order"; exit 1; fi
	grep -q "comes back to the flip-flops of gate" $(BUILD)/check_selftest_order.log
	echo "floorplan check refused the placement order of $(BUILD)/place.def"
	printf 'checks:check-floorplan:aspect_die  held open\n' > $(BUILD)/check_selftest_pending
	if $(FLOORPLAN_CHECK) --config flow/config.mk --pending $(BUILD)/check_selftest_pending \
	  > $(BUILD)/check_selftest_pending.log; then \
	  cat $(BUILD)/check_selftest_pending.log; echo "floorplan check passed a pending row on a passing item"; exit 1; fi
	grep -q "^FAIL die .*passes, so its pending row aspect_die must be removed" $(BUILD)/check_selftest_pending.log
	echo "floorplan check refused a pending row on the die's aspect, which passes"

# Drop maps of one or more sign-off runs, side by side on one colour scale
.PHONY: drop-map
DROP_MAP_RUNS = build/signoff/carillon
drop-map:
	python3 scripts/drop_map.py $(addsuffix /ir,$(DROP_MAP_RUNS)) --png doc/drop_map.png

# The drop analysis feeds each rail where the chip's M8 crosses the M7 straps
# of the final layout, so the listed points must follow the layout.
.PHONY: power-sources check-power-sources check-power-sources-selftest
POWER_SOURCES = python3 scripts/power_sources.py $(BUILD)/final.def

power-sources:
	$(POWER_SOURCES) --write signoff/carillon.power.toml

check-power-sources:
	$(POWER_SOURCES) --check signoff/carillon.power.toml

check-power-sources-selftest:
	mkdir -p $(BUILD)
	if $(POWER_SOURCES) --check tests/cases/power_sources_stale.toml > $(BUILD)/power_selftest.log; then \
	  cat $(BUILD)/power_selftest.log; echo "feed-point check passed a stale list"; exit 1; fi
	grep -q "missing      ('M7', 3.109, 10.0)" $(BUILD)/power_selftest.log
	grep -q "not on strap ('M7', 3.898, 10.0)" $(BUILD)/power_selftest.log
	echo "feed-point check refused tests/cases/power_sources_stale.toml"

# The gate reads the logs and reports of the last stage that the flow reached.
.PHONY: ci-gate ci-gate-selftest
CI_GATE     = python3 scripts/ci_gate.py --messages tools/flow_messages.tsv
CI_GATE_DIR = build/ci-gate

ci-gate:
	mkdir -p $(CI_GATE_DIR)
	$(CI_GATE) --logs $(ORFS_LOGS) --reports $(ORFS_REPORTS) --results $(ORFS_RESULTS) \
	  --pending signoff/pending | tee $(CI_GATE_DIR)/ci_gate.log

# Each fault of the bad case must be named, and the listed one held open.
ci-gate-selftest:
	mkdir -p $(CI_GATE_DIR)
	status=0; $(CI_GATE) --logs tools/cases/ci_gate_bad/logs \
	  --reports tools/cases/ci_gate_bad/reports --stage route \
	  --pending tools/cases/ci_gate_bad/pending > $(CI_GATE_DIR)/selftest.log 2>&1 || status=$$?; \
	cat $(CI_GATE_DIR)/selftest.log; test $$status -eq 1
	grep -q '^FAIL  flow.unconstrained' $(CI_GATE_DIR)/selftest.log
	grep -q '^FAIL  flow.unmatched_constraint' $(CI_GATE_DIR)/selftest.log
	grep -q '^FAIL  flow.macro' $(CI_GATE_DIR)/selftest.log
	grep -q '^OPEN  flow.supply' $(CI_GATE_DIR)/selftest.log
	grep -q '^FAIL  flow.unrouted' $(CI_GATE_DIR)/selftest.log
	grep -q '^FAIL  flow.router_drc' $(CI_GATE_DIR)/selftest.log
	grep -q '^FAIL  flow.setup_slack' $(CI_GATE_DIR)/selftest.log
	grep -q '^FAIL  flow.hold_slack' $(CI_GATE_DIR)/selftest.log
	grep -q '^ERROR .*line not understood' $(CI_GATE_DIR)/selftest.log
	grep -q '^CI GATE FAIL' $(CI_GATE_DIR)/selftest.log
	echo "CI gate refused tools/cases/ci_gate_bad"

# ------------------------------------------------------------------------------
# Hold buffers on the scan hops
# ------------------------------------------------------------------------------
# Reads the final layout and a sign-off output folder as they stand and
# rebuilds neither. Each corner is timed in a session of its own.
SCAN_HOLD_SIGNOFF ?= build/signoff/carillon
SCAN_HOLD_CORNERS ?= FF SS
SCAN_HOLD_OUT     ?= build/scan_hold

.PHONY: scan-hold-report
scan-hold-report:
	mkdir -p $(SCAN_HOLD_OUT)
	python3 scripts/scan_hold_report.py $(BUILD) $(SCAN_HOLD_SIGNOFF) --out $(SCAN_HOLD_OUT) \
	  --corners $(SCAN_HOLD_CORNERS) --platform $(PLATFORM_DIR) --threads 4

# ------------------------------------------------------------------------------
# Hold buffers and hold margin behind the tree
# ------------------------------------------------------------------------------
# Hold buffers of a layout, those whose fan-out is only SI pins, and the scan
# hops by where their flip-flops hang on the clock tree.
SCAN_HOP_DEF ?= $(BUILD)/cts.def

.PHONY: scan-hop-count hold-margin-counts
scan-hop-count:
	python3 scripts/scan_hop_count.py $(SCAN_HOP_DEF)

# Hold buffers of a layout by the kind and unit of the endpoints that they
# serve and by what drives them. HOLD_CLASSES_BASELINE names a second layout
# for a column of its own.
HOLD_CLASSES_DEF      ?= $(BUILD)/final.def
HOLD_CLASSES_BASELINE ?=
HOLD_CLASSES_OUT      ?= build/hold-classes
HOLD_CLASSES           = python3 scripts/hold_buffer_classes.py --lef-dir $(PLATFORM_DIR)/lef

.PHONY: hold-classes hold-classes-selftest
hold-classes:
	mkdir -p $(HOLD_CLASSES_OUT)
	$(HOLD_CLASSES) $(HOLD_CLASSES_DEF) $(if $(HOLD_CLASSES_BASELINE),--baseline $(HOLD_CLASSES_BASELINE)) \
	  --rows $(HOLD_CLASSES_OUT)/rows.tsv | tee $(HOLD_CLASSES_OUT)/classes.txt

# Nine hand-placed buffers must come out as listed, and a buffer that drives
# nothing must stop the script.
hold-classes-selftest:
	mkdir -p $(HOLD_CLASSES_OUT)
	$(HOLD_CLASSES) tests/cases/hold_classes_small.def --expect tests/cases/hold_classes_small.expect \
	  > $(HOLD_CLASSES_OUT)/selftest.log || { cat $(HOLD_CLASSES_OUT)/selftest.log; exit 1; }
	grep -q '^HOLD CLASSES PASS: 9 hold buffers as expected' $(HOLD_CLASSES_OUT)/selftest.log
	status=0; $(HOLD_CLASSES) tests/cases/hold_classes_bad.def > $(HOLD_CLASSES_OUT)/selftest_bad.log || status=$$?; \
	test $$status -eq 2 || { cat $(HOLD_CLASSES_OUT)/selftest_bad.log; echo "hold classes passed a bad layout"; exit 1; }
	grep -q 'hold4 reaches no endpoint' $(HOLD_CLASSES_OUT)/selftest_bad.log
	echo "hold classes matched tests/cases/hold_classes_small.expect and refused tests/cases/hold_classes_bad.def"

# Hold endpoints below each margin from 0 to 12 ps, in both modes, on a
# database that make cts saved ahead of hold repair because the environment
# named it in CARILLON_PRE_HOLD_ODB (an absolute path).
HOLD_COUNT_ODB    ?= $(abspath $(BUILD))/pre_hold.odb
HOLD_COUNT_REPORT ?= $(BUILD)/hold_margin_counts.rpt

hold-margin-counts:
	$(call hold_margin_counts,$(HOLD_COUNT_ODB),$(HOLD_COUNT_REPORT))

# Power by group of a database at TT with inputs at a tenth of the clock, to
# compare clock-tree trials of one netlist (the global-routed one by default).
CLOCK_POWER_ODB    ?= $(ORFS_RESULTS)/5_1_grt.odb
CLOCK_POWER_REPORT ?= $(BUILD)/clock_power.rpt

.PHONY: clock-power
clock-power:
	$(call clock_power,$(CLOCK_POWER_ODB),$(CLOCK_POWER_REPORT))

# ------------------------------------------------------------------------------
# Model and continuous integration
# ------------------------------------------------------------------------------
# The model's checks pass, and every one of them fails on corrupted values.
.PHONY: model-test ci
model-test:
	mkdir -p $(BUILD)
	python3 model/test_model.py
	python3 model/test_model.py --self-test-bad > $(BUILD)/model_selftest.log 2>&1 && exit 1 || true
	tail -1 $(BUILD)/model_selftest.log | grep -q '^0 passed, [1-9][0-9]* failed$$'

ci: tools-present
	scripts/ci.sh

# The README's layout picture, drawn from the final DEF at a small width, then
# given a legend strip below, which gives the die against the old slot's.
LAYOUT_LEGEND = python3 scripts/layout_legend.py
PICTURE_WIDTH ?= 640

.PHONY: picture
picture: $(STAMPS)/eco.done
	area=$$($(LAYOUT_LEGEND) area $(BUILD)/final.def); \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_WIDTH=$(PICTURE_WIDTH) IMAGE_AREA="$$area" \
	IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$(BUILD)/layout_plain.png \
	  openroad -no_splash -exit flow/save_image.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	$(LAYOUT_LEGEND) draw $(BUILD)/final.def --image $(BUILD)/layout_plain.png --slot 217.89 145.26 \
	  --title "Release 3.3: revision 3 at 1,474.56 MHz, gated SRAM clocks (make)" --png doc/layout.png

# The README's placement picture: cells coloured by unit, SRAMs and port groups.
.PHONY: placement-picture
placement-picture: $(STAMPS)/final.done
	python3 scripts/placement_picture.py --lef-dir $(PLATFORM_DIR)/lef \
	  $(BUILD)/final.def doc/placement.png | tee $(BUILD)/placement_picture.log

# Sign-off: the block from its sources to GDS, the sign-off command, then the
# project's own checks of what the command does not measure.
.PHONY: signoff
# Every step runs even after one fails, so one run shows all that is open,
# and the target fails at the end.
signoff: tools-present gds views $(STAMPS)/start.done
	status=0; \
	for step in check-power-sources check-spares views-check check-pin-order check-lef-pins sram-clock-report; do $(MAKE) $$step || status=1; done; \
	signoff run signoff/carillon.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -f tools/checks.mk checks || status=1; \
	$(MAKE) -f tools/checks.mk bench-periods-netlist || status=1; \
	$(MAKE) check-floorplan || { status=1; echo "check-floorplan fails (see signoff/pending)"; }; \
	$(MAKE) equiv || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Path record of a sign-off run
# ------------------------------------------------------------------------------
# The worst paths, clock trees and power of a sign-off folder, written as a
# record. The timing sessions read the final DEF with the run's own parasitics
# and time again the run's ten worst setup endpoints and every clock sink.
SIGNOFF_DIR ?= build/signoff/carillon
RECORD_DIR  ?= build/path-record
RECORD_FILE ?= $(RECORD_DIR)/paths_record.rst
RECORD_RUN  ?= the sign-off run

.PHONY: path-record
path-record:
	mkdir -p $(RECORD_DIR)
	rm -f $(RECORD_DIR)/setup_ends.txt $(RECORD_DIR)/SS.tsv $(RECORD_DIR)/FF.tsv
	python3 scripts/path_record.py $(SIGNOFF_DIR) --write-ends $(RECORD_DIR)/setup_ends.txt
	for corner in SS FF; do \
	  ends=$$(test $$corner = SS && echo $(RECORD_DIR)/setup_ends.txt || true); \
	  PLATFORM_DIR=$(PLATFORM_DIR) RECORD_CORNER=$$corner RECORD_ENDS=$$ends \
	  RECORD_DEF=$(BUILD)/final.def RECORD_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef RECORD_SDC=$(SDC_FUNC) \
	  RECORD_OUT=$(RECORD_DIR)/$$corner.tsv \
	    openroad -no_splash -threads 4 -exit scripts/path_record.tcl > $(RECORD_DIR)/$$corner.log 2>&1 \
	    || { grep -v 'STA-1212' $(RECORD_DIR)/$$corner.log | tail -20; exit 1; }; \
	done
	python3 scripts/path_record.py $(SIGNOFF_DIR) --sessions $(RECORD_DIR) --layout $(BUILD)/final.def \
	  --run '$(RECORD_RUN)' --out $(RECORD_FILE)
	echo "record written to $(RECORD_FILE)"

# Setup endpoints of a routed layout by unit, the worst paths by cause and
# the slack histogram, in the mode func at SS. CAUSE_PERIOD times clk at
# another period through a copy of the constraints in CAUSE_DIR.
CAUSE_DEF    ?= $(BUILD)/final.def
CAUSE_SPEF   ?= $(SIGNOFF_DIR)/parasitics/SS.spef
CAUSE_SDC    ?= $(SDC_FUNC)
CAUSE_DIR    ?= build/path-causes
CAUSE_PERIOD ?=
CAUSE_PATHS  ?= 200
CAUSE_REPORT  = python3 scripts/path_causes.py

.PHONY: path-causes path-causes-selftest
path-causes:
	mkdir -p $(CAUSE_DIR)
	rm -f $(CAUSE_DIR)/causes.tsv $(CAUSE_DIR)/path_causes.rst
	PLATFORM_DIR=$(PLATFORM_DIR) CAUSE_DEF=$(CAUSE_DEF) CAUSE_SPEF=$(CAUSE_SPEF) CAUSE_SDC=$(CAUSE_SDC) \
	  CAUSE_PERIOD=$(CAUSE_PERIOD) CAUSE_PATHS=$(CAUSE_PATHS) CAUSE_OUT=$(CAUSE_DIR)/causes.tsv \
	  openroad -no_splash -threads 4 -exit scripts/path_causes.tcl > $(CAUSE_DIR)/session.log 2>&1 \
	  || { grep -v 'STA-1212' $(CAUSE_DIR)/session.log | tail -20; exit 1; }
	$(CAUSE_REPORT) $(CAUSE_DIR)/causes.tsv --paths $(CAUSE_PATHS) --out $(CAUSE_DIR)/path_causes.rst
	echo "report written to $(CAUSE_DIR)/path_causes.rst"

# The report must give the known split of a hand-written session and refuse
# one that is cut short or has a damaged line. The session must refuse a
# period for constraints that do not set clk_period.
CAUSE_SELFTEST = $(CAUSE_DIR)/selftest
path-causes-selftest:
	mkdir -p $(CAUSE_SELFTEST)
	$(CAUSE_REPORT) tests/cases/path_causes_small.tsv --paths 8 --out $(CAUSE_SELFTEST)/small.rst \
	  > $(CAUSE_SELFTEST)/small.log
	grep -qx 'PATH CAUSES clk 626 ps: 12 endpoints, 6 failing, worst -40.00 ps, TNS -107.00 ps; main causes of 8 paths: reset 1, SRAM access 1, SRAM clock 1, port budget 1, launch later than capture 1, wire 2, logic depth 1' \
	  $(CAUSE_SELFTEST)/small.log
	grep -Eqx 'g_chain\[2\]\.u_farrow +1 +1 +-30\.0 +-30\.0' $(CAUSE_SELFTEST)/small.rst
	grep -Eqx 'port +1 +1 +-2\.0 +-2\.0' $(CAUSE_SELFTEST)/small.rst
	grep -Eqx 'Total +12 +6 +-107\.0 +-40\.0' $(CAUSE_SELFTEST)/small.rst
	grep -Eqx -- " +-5 +0 +2 +#{40}" $(CAUSE_SELFTEST)/small.rst
	grep -Eqx 'wire +2 +1 +3 +-20\.0' $(CAUSE_SELFTEST)/small.rst
	grep -Eqx '1 +g_antenna\[0\]\.product_q\[3\]/D +sample_q\[0\]/QN +-40\.0 +4 +553 +1\.4 +5\.0 +logic depth +--' \
	  $(CAUSE_SELFTEST)/small.rst
	grep -Eqx '5 +u_ram\.u_macro/wd_in\[3\] +wdata_q\[3\]/QN +-5\.0 +1 +450 +2\.4 +60\.0 +SRAM clock +launch later than capture, logic depth' \
	  $(CAUSE_SELFTEST)/small.rst
	grep -Eqx '7 +ctrl_q\[0\]/D +rst_q/QN +3\.0 +3 +440 +20\.4 +-30\.0 +reset +wire' $(CAUSE_SELFTEST)/small.rst
	head -n 40 tests/cases/path_causes_small.tsv > $(CAUSE_SELFTEST)/truncated.tsv
	status=0; $(CAUSE_REPORT) $(CAUSE_SELFTEST)/truncated.tsv --paths 8 > $(CAUSE_SELFTEST)/truncated.log 2>&1 \
	  || status=$$?; \
	test $$status -eq 1 || { cat $(CAUSE_SELFTEST)/truncated.log; echo "path causes passed a truncated session"; exit 1; }
	grep -qx 'PATH CAUSES ERROR: $(CAUSE_SELFTEST)/truncated.tsv has no end line, so it is incomplete' \
	  $(CAUSE_SELFTEST)/truncated.log
	sed '/^path\t3\t/s/\t0\t0$$/\t0/' tests/cases/path_causes_small.tsv > $(CAUSE_SELFTEST)/damaged.tsv
	status=0; $(CAUSE_REPORT) $(CAUSE_SELFTEST)/damaged.tsv --paths 8 > $(CAUSE_SELFTEST)/damaged.log 2>&1 \
	  || status=$$?; \
	test $$status -eq 1 || { cat $(CAUSE_SELFTEST)/damaged.log; echo "path causes passed a damaged session"; exit 1; }
	grep -q '^PATH CAUSES ERROR: .*damaged.tsv:[0-9]*: path line has 17 fields, not 18$$' $(CAUSE_SELFTEST)/damaged.log
	status=0; PLATFORM_DIR=$(PLATFORM_DIR) CAUSE_DEF=tests/cases/path_causes_small.tsv \
	  CAUSE_SPEF=tests/cases/path_causes_small.tsv CAUSE_SDC=constraints/carillon_common.sdc CAUSE_PERIOD=626 \
	  CAUSE_OUT=$(CAUSE_SELFTEST)/period.tsv openroad -no_splash -threads 1 -exit scripts/path_causes.tcl \
	  > $(CAUSE_SELFTEST)/period.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -5 $(CAUSE_SELFTEST)/period.log; echo "path causes took a period without clk_period"; exit 1; }
	grep -qx 'ERROR: constraints/carillon_common.sdc sets clk_period 0 times, not once' $(CAUSE_SELFTEST)/period.log
	echo "path causes: known split of tests/cases/path_causes_small.tsv, truncated and damaged sessions and a period without clk_period refused"

# ------------------------------------------------------------------------------
# SRAM clocks and hold
# ------------------------------------------------------------------------------
# The clock arrival at each SRAM against the flip-flops around it, and the
# hold and setup slack of its inputs and its clock gate, at SS and at FF. Each
# corner is read in an OpenROAD session of its own, and both run even after
# one fails.
SRAM_CLOCK_DEF      ?= $(BUILD)/final.def
SRAM_CLOCK_SPEF     ?= $(ECO_RESULTS)/6_final_rcx.spef
SRAM_CLOCK_SDC      ?= $(SDC_FUNC)
SRAM_CLOCK_DIR      ?= build/sram-clock
SRAM_CLOCK_SELFTEST  = $(SRAM_CLOCK_DIR)/selftest
SRAM_CLOCK           = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -threads 4 -exit scripts/sram_clock_report.tcl

.PHONY: sram-clock-report sram-clock-report-selftest
sram-clock-report:
	mkdir -p $(SRAM_CLOCK_DIR)
	status=0; \
	for corner in SS FF; do \
	  log=$(SRAM_CLOCK_DIR)/$${corner,,}.log; \
	  SRAM_CLOCK_DEF=$(SRAM_CLOCK_DEF) SRAM_CLOCK_SPEF=$(SRAM_CLOCK_SPEF) SRAM_CLOCK_SDC=$(SRAM_CLOCK_SDC) \
	  SRAM_CLOCK_CORNER=$$corner $(SRAM_CLOCK) > $$log 2>&1 || status=1; \
	  grep -qx 'SRAM CLOCK PASS' $$log || status=1; \
	  if grep -q '^SRAM clocks at' $$log; then sed -n '/^SRAM clocks at/,$$p' $$log; \
	  else grep -v 'STA-1212' $$log | tail -20; fi; \
	done; \
	exit $$status

# A copy of the constraints adds a 300 ps hold margin at the clock pin of one
# delay-line SRAM and cuts the hold check into the capture SRAM's ce_in. The
# report must fail on both macros and on no other, and must fail on a missing
# parasitics file.
SRAM_CLOCK_LATE  = g_chain[0].u_delay.u_sram.u_macro
SRAM_CLOCK_OPEN  = u_capture.u_sram.u_macro
sram-clock-report-selftest:
	mkdir -p $(SRAM_CLOCK_SELFTEST)
	{ cat $(SRAM_CLOCK_SDC); \
	  echo 'set_clock_uncertainty -hold 300 [get_pins {$(SRAM_CLOCK_LATE)/clk}]'; \
	  echo 'set_false_path -hold -to [get_pins {$(SRAM_CLOCK_OPEN)/ce_in}]'; \
	} > $(SRAM_CLOCK_SELFTEST)/hold.sdc
	status=0; SRAM_CLOCK_DEF=$(SRAM_CLOCK_DEF) SRAM_CLOCK_SPEF=$(SRAM_CLOCK_SPEF) \
	  SRAM_CLOCK_SDC=$(SRAM_CLOCK_SELFTEST)/hold.sdc SRAM_CLOCK_CORNER=FF $(SRAM_CLOCK) \
	  > $(SRAM_CLOCK_SELFTEST)/hold.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -20 $(SRAM_CLOCK_SELFTEST)/hold.log; echo "SRAM clock report passed a broken hold"; exit 1; }
	grep -q '^SRAM CLOCK FAIL g_chain\[0\]\.u_delay\.u_sram\.u_macro: [0-9]* inputs with negative hold slack' \
	  $(SRAM_CLOCK_SELFTEST)/hold.log
	grep -qx 'SRAM CLOCK FAIL u_capture\.u_sram\.u_macro: 1 input without a hold check (ce_in)' \
	  $(SRAM_CLOCK_SELFTEST)/hold.log
	test $$(grep -c '^SRAM CLOCK FAIL' $(SRAM_CLOCK_SELFTEST)/hold.log) -eq 2
	! grep -q '^SRAM CLOCK PASS' $(SRAM_CLOCK_SELFTEST)/hold.log
	status=0; SRAM_CLOCK_DEF=$(SRAM_CLOCK_DEF) SRAM_CLOCK_SPEF=$(SRAM_CLOCK_SELFTEST)/absent.spef \
	  SRAM_CLOCK_SDC=$(SRAM_CLOCK_SDC) SRAM_CLOCK_CORNER=SS $(SRAM_CLOCK) \
	  > $(SRAM_CLOCK_SELFTEST)/absent.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -5 $(SRAM_CLOCK_SELFTEST)/absent.log; echo "SRAM clock report passed without parasitics"; exit 1; }
	grep -qx 'SRAM CLOCK FAIL missing file $(SRAM_CLOCK_SELFTEST)/absent.spef' $(SRAM_CLOCK_SELFTEST)/absent.log
	echo "SRAM clock report: a 300 ps hold margin at $(SRAM_CLOCK_LATE), an open hold check at $(SRAM_CLOCK_OPEN)/ce_in and a missing parasitics file refused"

# ------------------------------------------------------------------------------
# Power record of a sign-off run
# ------------------------------------------------------------------------------
# Cell kinds, leakage at TT and SS, and power by group and unit at the
# workload's activity, from the final DEF and a sign-off folder. Each corner
# is read in an OpenROAD session of its own. POWER_BASELINE names the
# power_record.json of an earlier record to compare with.
POWER_BASELINE ?=
POWER_NAMES    ?= Baseline 'This run'
POWER_RECORD    = python3 scripts/power_record.py $(BUILD) $(SIGNOFF_DIR) --out $(RECORD_DIR) \
                  --platform $(PLATFORM_DIR) --threads 4 --run '$(RECORD_RUN)'

.PHONY: power-record power-record-selftest
power-record:
	mkdir -p $(RECORD_DIR)
	$(POWER_RECORD) $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE) --names $(POWER_NAMES))

# The record must refuse a baseline that lacks a figure it compares. It reads
# the sessions of the last make power-record again.
power-record-selftest:
	status=0; $(POWER_RECORD) --reuse --baseline tests/cases/power_baseline_short.json \
	  > $(RECORD_DIR)/selftest.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -5 $(RECORD_DIR)/selftest.log; echo "power record passed a short baseline"; exit 1; }
	grep -q '^POWER RECORD ERROR: the baseline or the record lacks the figure kind.hold_hop.count' \
	  $(RECORD_DIR)/selftest.log
	echo "power record refused tests/cases/power_baseline_short.json"
