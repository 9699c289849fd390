# ==============================================================================
# equiv.mk: equivalence of the last netlist with the RTL
# ==============================================================================

EQCHECK       := eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 900

# The final netlist of the layout, scan chains, tree, repair buffers and
# spare cells included, against the RTL, with the synthesis stages as hints.
EQUIV_NETLIST ?= $(BUILD)/final.v

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
EQUIV_DIR    := $(abspath $(shell realpath -m build))/equiv
# The hints are the stages of the layout's own synthesis, whose ladder names
# each register of the RTL.
EQUIV_STAGES := $(BUILD)/synth/stages

EQUIV_LIBERTY := $(foreach vt,LVT SLVT, \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                 $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32, \
                   $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Taps, fill and decaps have no function and no Liberty view
EQUIV_PHYSICAL := (TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx[0-9]+b?)_ASAP7_75t_[A-Z]+

# ------------------------------------------------------------------------------
# Reference, inputs and job
# ------------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and stitched in layout, so they
# leave both designs, and the job holds scan_en at 0. Two clocks need
# control_rule off, so glitches and crossings are not looked for here.
# $(1): folder, $(2): netlist
define equiv_prepare
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top carillon -G LAGS=$(LAGS) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL) \
	  > $(1)/reference.log 2>&1 || { cat $(1)/reference.log; exit 1; }
	python3 tools/remove_ports.py --top carillon --port scan_out $(2) $(1)/in/netlist.v
	test -f $(EQUIV_STAGES)/ladder.txt || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	libraries=$$(printf "'%s', " $(EQUIV_LIBERTY)); \
	sed -e '/^#/d' -e 's|@TOP@|carillon|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e "s|@LIBERTY@|$${libraries%, }|" \
	    tools/eqcheck_job.tmpl > $(1)/job.yaml
	physical=$$({ grep -owE '$(EQUIV_PHYSICAL)' $(1)/in/netlist.v || true; } | sort -u | sed "s/.*/'&'/" | paste -sd,); \
	if [ -n "$$physical" ]; then echo "ignored_cells: [$$physical]" >> $(1)/job.yaml; fi
endef

# Only exit 0 is a proof; 2 is no answer, whatever the cause.
# $(1): folder, $(2): exit status that the target expects
define equiv_run
	cd $(1) && status=0 && \
	  timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -h 'Verdict:' $(1)/eqcheck.out | sed 's/^.*Verdict:/Verdict:/' || tail -20 $(1)/eqcheck.out; \
	  echo "eqcheck exit $$status"; test $$status -eq $(2)
endef

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
.PHONY: equiv
equiv: $(STAMPS)/eco.done
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, LAGS=$(LAGS)"
	$(call equiv_prepare,$(EQUIV_DIR),$(EQUIV_NETLIST))
	$(call equiv_run,$(EQUIV_DIR),0)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# The first AND2x2 of the synthesized netlist becomes an OR2x2. The check must
# end with exit 1 and name that gate.
EQUIV_FAULT_DIR := $(EQUIV_DIR)/selftest

.PHONY: equiv-selftest
equiv-selftest: $(NETLIST)
	mkdir -p $(EQUIV_FAULT_DIR)
	awk -v record=$(EQUIV_DIR)/fault.txt \
	  '!done && /^ *AND2x2_ASAP7_75t_L / { sub(/AND2x2_/, "OR2x2_"); print $$2 > record; done = 1 } { print }' \
	  $(NETLIST) > $(EQUIV_DIR)/fault.v
	$(call equiv_prepare,$(EQUIV_FAULT_DIR),$(EQUIV_DIR)/fault.v)
	$(call equiv_run,$(EQUIV_FAULT_DIR),1)
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_FAULT_DIR)/eqcheck.out
	grep -q "suspect: $$(cat $(EQUIV_DIR)/fault.txt) (OR2x2" $(EQUIV_FAULT_DIR)/eqcheck.out
	echo "equivalence check refused the netlist with $$(cat $(EQUIV_DIR)/fault.txt) made an OR"
