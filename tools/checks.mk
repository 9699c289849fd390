# ==============================================================================
# checks.mk: the project's own checks and their simulator command
# ==============================================================================
# Included by the top Makefile, or run alone: make -f tools/checks.mk TARGET

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/carillon
CHECKS       ?= build/sdc/checks

export FLOW_HOME PLATFORM_DIR

# Poppy runs the generated testbenches in four states. The kit's cell models
# are read in place and run without their specify blocks.
CHECK_SIM := poppy sim -nospecify --timescale 1ps/1ps --top {top} -f {files}

SRAM_MODELS        := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
CHECK_LAYOUT       ?= $(BUILD)/final.def
CHECK_SYNTH        ?= $(BUILD)/synth.v
CHECK_SCAN_NETLIST ?= $(BUILD)/final.v
CHECK_SDC          ?= constraints/carillon_func.sdc

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
.PHONY: checks check-slvt check-clocks check-scan check-reset check-reset-synth check-gating check-gating-netlist
checks: check-slvt check-clocks check-scan check-reset check-reset-synth check-gating check-gating-netlist

check-slvt:
	python3 scripts/slvt_share.py $(CHECK_LAYOUT)

check-clocks:
	mkdir -p $(CHECKS)
	CLOCK_DEF=$(CHECK_LAYOUT) CLOCK_SDC=$(CHECK_SDC) \
	  openroad -no_splash -exit scripts/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1 \
	  || { grep -v '^\[INFO\|^\[WARNING STA-1212' $(CHECKS)/clock_report.log; exit 1; }
	sed -n '/^Clock arrival/,$$p' $(CHECKS)/clock_report.log

check-scan:
	scripts/scan_shift_sim --netlist $(CHECK_SCAN_NETLIST) --models $(SRAM_MODELS) \
	  --work $(CHECKS)/scan --sim '$(CHECK_SIM)'

check-reset:
	scripts/reset_xcheck --design design.json --models $(SRAM_MODELS) \
	  --work $(CHECKS)/reset_rtl --sim '$(CHECK_SIM)'

check-reset-synth:
	scripts/reset_xcheck --files $(CHECK_SYNTH) --models $(SRAM_MODELS) \
	  --work $(CHECKS)/reset_synth --sim '$(CHECK_SIM)'

# ------------------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------------------
# Each check passes its good case and finds the fault in its bad one. A bad
# case must end with exit code 1 and the check's own verdict, so a crash or a
# missing tool never counts as a found fault.
# $(1): command, $(2): verdict it must print, $(3): log
define expect_fault
	mkdir -p $(dir $(3))
	status=0; $(1) > $(3) 2>&1 || status=$$?; \
	grep -v '^\[INFO\|^\[WARNING STA-1212' $(3) | tail -5; \
	test $$status -eq 1 && grep -q '$(2)' $(3) && echo "fault found as expected"
endef

.PHONY: check-selftest
check-selftest:
	mkdir -p $(CHECKS)/selftest
	@echo "== SLVT share"
	python3 scripts/slvt_share.py tests/cases/scan_chains_good.v
	$(call expect_fault,python3 scripts/slvt_share.py tests/cases/slvt_over_limit.v,SLVT FAIL,$(CHECKS)/selftest/slvt.log)
	@echo "== Scan shift"
	scripts/scan_shift_sim --netlist tests/cases/scan_chains_good.v --top scan_case \
	  --work $(CHECKS)/selftest/scan_good --sim '$(CHECK_SIM)'
	$(call expect_fault,scripts/scan_shift_sim --netlist tests/cases/scan_chains_bad.v --top scan_case \
	  --work $(CHECKS)/selftest/scan_bad --sim '$(CHECK_SIM)',SCAN FAIL,$(CHECKS)/selftest/scan.log)
	@echo "== Reset outputs"
	scripts/reset_xcheck --files tests/cases/reset_outputs_good.sv \
	  --work $(CHECKS)/selftest/reset_good --sim '$(CHECK_SIM)'
	$(call expect_fault,scripts/reset_xcheck --files tests/cases/reset_outputs_bad.sv \
	  --work $(CHECKS)/selftest/reset_bad --sim '$(CHECK_SIM)',RESET FAIL,$(CHECKS)/selftest/reset.log)
	@echo "== Clock tree"
	CLOCK_CASE_DEF=$(CHECKS)/selftest/clock_no_tree.def \
	  openroad -no_splash -exit tests/cases/clock_no_tree.tcl > $(CHECKS)/selftest/clock_place.log 2>&1
	$(call expect_fault,env CLOCK_DEF=$(CHECKS)/selftest/clock_no_tree.def CLOCK_SDC=tests/cases/clock_case.sdc \
	  openroad -no_splash -exit scripts/clock_report.tcl,CLOCK FAIL .* has no tree,$(CHECKS)/selftest/clock.log)

# ------------------------------------------------------------------------------
# Testbench at both clk periods, and clip_edges over the clock ratios
# ------------------------------------------------------------------------------
# Every bench run on the RTL at release 1.4's period and at release 2.0's.
# clip_edges counts its own held cases, and the frames and offsets that its
# accesses meet follow the hclk/clk ratio, so it also runs at every 2 ps from
# 600 to 700 ps. Each run is held to one simulation thread and one build
# thread. The simulator's output thread adds about a tenth of a core to each.
COMMA := ,
BENCH_OUT     ?= build/bench
BENCH_PERIODS ?= 0.678 0.626
BENCH_SWEEP   := $(shell awk 'BEGIN { for (i = 0; i <= 50; i++) printf "%.3f ", 0.600 + 0.002 * i }')
BENCH_JOBS    ?= 3
BENCH_SIM     := poppy sim --threads 1 --build-threads 1 --timescale {timescale} --top {top} -f {files}
BENCH_RUN      = python3 scripts/bench_periods.py run --design design.json --config signoff/carillon.toml \
                 --jobs $(BENCH_JOBS) --sim '$(BENCH_SIM)'
BENCH_JUDGE   := python3 scripts/bench_periods.py judge
BENCH_SELF    := $(BENCH_OUT)/selftest

.PHONY: bench-periods bench-periods-selftest
bench-periods:
	rm -rf $(addprefix $(BENCH_OUT)/,$(BENCH_PERIODS)) $(BENCH_OUT)/sweep
	$(BENCH_RUN) --periods $(BENCH_PERIODS) --out $(BENCH_OUT) --pending signoff/pending
	$(BENCH_RUN) --only test=clip_edges --periods $(BENCH_SWEEP) --out $(BENCH_OUT)/sweep --pending signoff/pending

# The pass rule refuses hand-written logs that lack a clean BENCH PASS, and
# the runs fail on the RTL with the bridge's held-data fault and with the
# clip_edges stimulus of revision 2 at the periods where it missed its cases.
bench-periods-selftest:
	rm -rf $(BENCH_SELF)
	mkdir -p $(BENCH_SELF)/logs
	@echo "== Pass rule"
	printf 'check ahb: 0 mismatches\nBENCH PASS\n' > $(BENCH_SELF)/logs/pass.log
	$(BENCH_JUDGE) $(BENCH_SELF)/logs/pass.log --status 0
	printf 'check ahb: 0 mismatches\n' > $(BENCH_SELF)/logs/no_verdict.log
	printf 'BENCH PASS\nFIGURE latency_cycles 21\n' > $(BENCH_SELF)/logs/pass_not_last.log
	printf 'BENCH FAIL: watchdog expired in test ahb\nBENCH PASS\n' > $(BENCH_SELF)/logs/fail_then_pass.log
	$(call expect_fault,$(BENCH_JUDGE) $(BENCH_SELF)/logs/no_verdict.log --status 0,^ERROR .*no BENCH line,$(BENCH_SELF)/no_verdict.txt)
	$(call expect_fault,$(BENCH_JUDGE) $(BENCH_SELF)/logs/pass_not_last.log --status 0,^FAIL .*last line is not BENCH PASS,$(BENCH_SELF)/pass_not_last.txt)
	$(call expect_fault,$(BENCH_JUDGE) $(BENCH_SELF)/logs/fail_then_pass.log --status 0,^FAIL .*BENCH FAIL: watchdog,$(BENCH_SELF)/fail_then_pass.txt)
	$(call expect_fault,$(BENCH_JUDGE) $(BENCH_SELF)/logs/pass.log --status 1,^FAIL .*exit status 1 after BENCH PASS,$(BENCH_SELF)/pass_status.txt)
	@echo "== Held-data fault"
	mkdir -p $(BENCH_SELF)/fault
	cp -r rtl $(BENCH_SELF)/fault/
	patch -s -p1 -d $(BENCH_SELF)/fault < tests/faults/held_data_moves.patch
	$(call expect_fault,$(BENCH_RUN) --rtl-root $(BENCH_SELF)/fault --only test=ahb --periods 0.678 0.626 \
	  --out $(BENCH_SELF)/fault,^FAIL test=ahb at 0.626 ns: BENCH FAIL,$(BENCH_SELF)/fault.txt)
	grep -q 'reg_bridge.sv:.*assertion failed' $(BENCH_SELF)/fault/0.626/test=ahb.log
	@echo "== clip_edges of revision 2 over the clock ratios"
	mkdir -p $(BENCH_SELF)/ratio
	cp -r tb $(BENCH_SELF)/ratio/
	patch -s -p1 -d $(BENCH_SELF)/ratio < tests/faults/clip_edges_ratio.patch
	$(call expect_fault,$(BENCH_RUN) --bench-root $(BENCH_SELF)/ratio --only test=clip_edges \
	  --periods 0.610 0.626 0.640 0.660 0.678 --out $(BENCH_SELF)/ratio/logs,^FAIL test=clip_edges at 0.626 ns: BENCH FAIL,$(BENCH_SELF)/ratio.txt)
	grep -q 'OUT_CLIP: 5 reads and 1 writes in a hold before a pending increment' $(BENCH_SELF)/ratio/logs/0.626/test=clip_edges.log
	@echo "== Pending row of a run that passes"
	printf 'checks:bench-periods:0.626/test=ahb  held open\n' > $(BENCH_SELF)/pending
	$(call expect_fault,$(BENCH_RUN) --only test=ahb --periods 0.678 0.626 --out $(BENCH_SELF)/stale \
	  --pending $(BENCH_SELF)/pending,^FAIL test=ahb at 0.626 ns: passes$(COMMA) so its pending row,$(BENCH_SELF)/stale.txt)

# ------------------------------------------------------------------------------
# Testbench on the final netlist
# ------------------------------------------------------------------------------
# Every bench run on a flat netlist at both periods, from the file list that
# the gating check builds: the kit's cell models, the clock gate's model and
# the macro models. The bench holds scan_en low. A netlist run took two to five
# times as long as the same run on the RTL (clip_limit 145 s), so the time-out
# is 1800 s in place of 300 s.
BENCH_NETLIST_OUT  := build/bench-netlist
BENCH_NETLIST_RUN   = $(BENCH_RUN) --cell-models tb/models/icg_model.v --timeout 1800
BENCH_NETLIST_SELF := $(BENCH_NETLIST_OUT)/selftest
BENCH_NETLIST_BAD  := $(BENCH_NETLIST_SELF)/layer0_clock_low.v

.PHONY: bench-periods-netlist bench-periods-netlist-selftest
bench-periods-netlist:
	rm -rf $(addprefix $(BENCH_NETLIST_OUT)/,$(BENCH_PERIODS))
	$(BENCH_NETLIST_RUN) --netlist $(CHECK_SCAN_NETLIST) --periods $(BENCH_PERIODS) --out $(BENCH_NETLIST_OUT)

# The workload passes on the netlist and fails on a copy whose first layer
# buffer has its clock pin tied low. A missing netlist ends with exit code 2,
# which is never taken for a found fault.
bench-periods-netlist-selftest:
	rm -rf $(BENCH_NETLIST_SELF)
	mkdir -p $(BENCH_NETLIST_SELF)
	@echo "== Missing netlist"
	status=0; $(BENCH_NETLIST_RUN) --netlist $(BENCH_NETLIST_SELF)/missing.v --periods 0.678 \
	  --out $(BENCH_NETLIST_SELF)/missing > $(BENCH_NETLIST_SELF)/missing.txt 2>&1 || status=$$?; \
	cat $(BENCH_NETLIST_SELF)/missing.txt; \
	test $$status -eq 2 && grep -q '^BENCH PERIODS ERROR: missing netlist' $(BENCH_NETLIST_SELF)/missing.txt
	@echo "== Workload on the netlist"
	$(BENCH_NETLIST_RUN) --netlist $(CHECK_SCAN_NETLIST) --only test=workload --periods 0.678 \
	  --out $(BENCH_NETLIST_SELF)/good
	@echo "== First layer buffer's clock tied low"
	sed -e "/\\\\g_layer\[0\]\.u_layer_buf\.u_sram\.u_macro /,/\.clk(/ s/\.clk([^)]*)/.clk(1'b0)/" \
	  $(CHECK_SCAN_NETLIST) > $(BENCH_NETLIST_BAD)
	test "$$(grep -c "\.clk(1'b0)" $(BENCH_NETLIST_BAD))" -eq 1
	$(call expect_fault,$(BENCH_NETLIST_RUN) --netlist $(BENCH_NETLIST_BAD) --only test=workload --periods 0.678 \
	  --out $(BENCH_NETLIST_SELF)/bad,^FAIL test=workload at 0.678 ns: BENCH FAIL,$(BENCH_NETLIST_SELF)/bad.txt)

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------
# A probe bound to the macro models counts each macro's clock edges against
# its enable over the workload run, on the RTL or on a flat netlist given as
# GATING_NETLIST. The bench holds scan_en low in both.
GATING_OUT     ?= build/gating
GATING_NETLIST ?=
GATING_CHECK   := python3 scripts/gating_check.py --design design.json --config signoff/carillon.toml \
                  --sim '$(BENCH_SIM)'
GATING_SELF    := $(GATING_OUT)/selftest

.PHONY: check-gating-selftest gate-mutants
check-gating:
ifeq ($(GATING_NETLIST),)
	$(GATING_CHECK) --out $(GATING_OUT)/rtl
else
	$(GATING_CHECK) --netlist $(GATING_NETLIST) --cell-models tb/models/icg_model.v \
	  --timeout 1800 --out $(GATING_OUT)/netlist
endif

check-gating-netlist:
	$(MAKE) -f tools/checks.mk check-gating GATING_NETLIST=$(CHECK_SCAN_NETLIST)

# The good RTL passes, and its log fails without a macro's line, with a line
# out of form, without BENCH PASS or with an exit status of 1. With the capture
# memory's and the calibration table's gate shut on bus reads, their reads
# find no edge.
check-gating-selftest:
	rm -rf $(GATING_SELF)
	mkdir -p $(GATING_SELF)/fault
	@echo "== Gating on the RTL"
	$(GATING_CHECK) --out $(GATING_SELF)/good
	@echo "== Log rules"
	grep -v 'u_precoder.u_matrix.u_macro.u_gating_probe' $(GATING_SELF)/good/gating.log > $(GATING_SELF)/no_line.log
	sed '0,/^GATING PROBE/s/ extra 0 / extra 0x /' $(GATING_SELF)/good/gating.log > $(GATING_SELF)/bad_line.log
	grep -v '^BENCH PASS' $(GATING_SELF)/good/gating.log > $(GATING_SELF)/no_pass.log
	$(call expect_fault,$(GATING_CHECK) --log $(GATING_SELF)/no_line.log --out $(GATING_SELF)/no_line,^GATING FAIL .*no probe line for u_precoder.u_matrix.u_macro,$(GATING_SELF)/no_line.txt)
	$(call expect_fault,$(GATING_CHECK) --log $(GATING_SELF)/bad_line.log --out $(GATING_SELF)/bad_line,^GATING FAIL unparsed probe line,$(GATING_SELF)/bad_line.txt)
	$(call expect_fault,$(GATING_CHECK) --log $(GATING_SELF)/no_pass.log --out $(GATING_SELF)/no_pass,^GATING FAIL the bench run gave ERROR,$(GATING_SELF)/no_pass.txt)
	$(call expect_fault,$(GATING_CHECK) --log $(GATING_SELF)/good/gating.log --status 1 --out $(GATING_SELF)/status,^GATING FAIL the bench run gave FAIL: exit status 1,$(GATING_SELF)/status.txt)
	@echo "== Gate shut on bus reads"
	cp -r rtl $(GATING_SELF)/fault/
	patch -s -p1 -d $(GATING_SELF)/fault < tests/faults/gate_closed_on_bus_reads.patch
	$(call expect_fault,$(GATING_CHECK) --rtl-root $(GATING_SELF)/fault --out $(GATING_SELF)/fault/logs,^GATING FAIL .*u_capture.u_sram.u_macro missed,$(GATING_SELF)/fault.txt)

# Every wrapper, with each read register, alone in a unit bench: a seeded
# random mix of data-path and bus traffic under random holds, with a stretch
# of scan_en. The macro's clock must rise exactly in the cycles in which
# ce_in or scan_en is high, and the read data and done pulses must follow a
# reference memory. Three seeds, one simulation thread each.
GATE_UNIT      := python3 scripts/gate_unit.py --config signoff/carillon.toml --sim '$(BENCH_SIM)'
GATE_UNIT_SELF := $(GATING_OUT)/unit/selftest

.PHONY: check-gate-unit check-gate-unit-selftest
check-gate-unit:
	$(GATE_UNIT) --out $(GATING_OUT)/unit/rtl

# The good RTL passes, and its log fails without a case's line, with a line
# out of form, without GATE UNIT PASS, with a coverage hole or with an exit
# status of 1. A missing bench ends with exit code 2, never a found fault.
# With sram_256x64's gate shut on bus reads, both of its cases miss edges and
# read wrong data.
check-gate-unit-selftest:
	rm -rf $(GATE_UNIT_SELF)
	mkdir -p $(GATE_UNIT_SELF)/fault
	@echo "== Unit bench on the RTL"
	$(GATE_UNIT) --seeds 1 --out $(GATE_UNIT_SELF)/good
	@echo "== Log rules"
	grep -v '^GATE UNIT CASE sram_256x32 BACK_TO_BACK=1 ' $(GATE_UNIT_SELF)/good/seed_1.log > $(GATE_UNIT_SELF)/no_line.log
	sed '0,/^GATE UNIT CASE/s/ extra 0 / extra 0x /' $(GATE_UNIT_SELF)/good/seed_1.log > $(GATE_UNIT_SELF)/bad_line.log
	grep -v '^GATE UNIT PASS' $(GATE_UNIT_SELF)/good/seed_1.log > $(GATE_UNIT_SELF)/no_pass.log
	sed '0,/^GATE UNIT CASE/s/ holes 0 / holes 1 /' $(GATE_UNIT_SELF)/good/seed_1.log > $(GATE_UNIT_SELF)/hole.log
	$(call expect_fault,$(GATE_UNIT) --log $(GATE_UNIT_SELF)/no_line.log --out $(GATE_UNIT_SELF)/no_line,^GATE UNIT FAIL no line for sram_256x32 BACK_TO_BACK=1,$(GATE_UNIT_SELF)/no_line.txt)
	$(call expect_fault,$(GATE_UNIT) --log $(GATE_UNIT_SELF)/bad_line.log --out $(GATE_UNIT_SELF)/bad_line,^GATE UNIT FAIL unparsed case line,$(GATE_UNIT_SELF)/bad_line.txt)
	$(call expect_fault,$(GATE_UNIT) --log $(GATE_UNIT_SELF)/no_pass.log --out $(GATE_UNIT_SELF)/no_pass,^GATE UNIT FAIL no GATE UNIT PASS,$(GATE_UNIT_SELF)/no_pass.txt)
	$(call expect_fault,$(GATE_UNIT) --log $(GATE_UNIT_SELF)/hole.log --out $(GATE_UNIT_SELF)/hole,^GATE UNIT FAIL sram_256x64 BACK_TO_BACK=0 holes 1,$(GATE_UNIT_SELF)/hole.txt)
	$(call expect_fault,$(GATE_UNIT) --log $(GATE_UNIT_SELF)/good/seed_1.log --status 1 --out $(GATE_UNIT_SELF)/status,^GATE UNIT FAIL exit status 1,$(GATE_UNIT_SELF)/status.txt)
	@echo "== Missing bench"
	status=0; $(GATE_UNIT) --bench $(GATE_UNIT_SELF)/missing.sv --out $(GATE_UNIT_SELF)/missing \
	  > $(GATE_UNIT_SELF)/missing.txt 2>&1 || status=$$?; \
	cat $(GATE_UNIT_SELF)/missing.txt; \
	test $$status -eq 2 && grep -q '^GATE UNIT FAIL cannot run: missing bench' $(GATE_UNIT_SELF)/missing.txt
	@echo "== Gate shut on bus reads"
	cp -r rtl $(GATE_UNIT_SELF)/fault/
	patch -s -p1 -d $(GATE_UNIT_SELF)/fault < tests/faults/gate_closed_on_bus_reads.patch
	$(call expect_fault,$(GATE_UNIT) --rtl-root $(GATE_UNIT_SELF)/fault --out $(GATE_UNIT_SELF)/fault/logs,^GATE UNIT FAIL .*sram_256x64 BACK_TO_BACK=0 missed [1-9][0-9]* data [1-9],$(GATE_UNIT_SELF)/fault.txt)

# Mutants of each wrapper's gate enable, each against every bench run, the
# gating check and the unit bench, three side by side at one simulation each.
gate-mutants:
	python3 scripts/gate_mutants.py --design design.json --config signoff/carillon.toml \
	  --sim '$(BENCH_SIM)' --jobs 3 --out $(GATING_OUT)/mutants
