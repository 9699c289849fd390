#!/usr/bin/env bash
# ==============================================================================
# ci.sh                            Continuous-integration steps
# ==============================================================================
# Every step runs even after an earlier one fails, so one run shows all that is
# broken. The closing line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 15 "$log_dir/$name.log"
}

# Function: lock, design, bench, coverage and mutants
step function signoff run signoff/carillon.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function

# Testbench on the RTL at release 1.4's clk period and at release 2.0's
step bench-periods make -f tools/checks.mk bench-periods
step bench-periods-selftest make -f tools/checks.mk bench-periods-selftest

# SRAM clock edges against their enables over the workload, on the RTL
step gating make -f tools/checks.mk check-gating
step gating-selftest make -f tools/checks.mk check-gating-selftest
step gate-unit make -f tools/checks.mk check-gate-unit

# Own checks on their bad inputs
step model make model-test
step check-selftest make -f tools/checks.mk check-selftest CHECKS=build/ci/checks
step ci-gate-selftest make ci-gate-selftest
step hold-classes-selftest make hold-classes-selftest
step path-causes-selftest make path-causes-selftest

# The full flow through detailed routing and the routed layout's own steps
step flow make eco NUM_CORES=8

# SRAM clock edges on the routed netlist, SRAM clock arrival and hold
step gating-netlist make -f tools/checks.mk check-gating-netlist
step sram-clock make sram-clock-report
step sram-clock-selftest make sram-clock-report-selftest

# Spare cells of the routed layout against the committed list
step spares make check-spares
step spares-selftest make check-spares-selftest

# Feed points of the drop analysis against the routed layout
step power-sources make check-power-sources
step power-sources-selftest make check-power-sources-selftest

# Port edges and order of the committed abstract against release 2.0's
step pin-order make check-pin-order
step pin-order-selftest make check-pin-order-selftest

# Outline and pins of the committed abstract against release 3.0's
step lef-pins make check-lef-pins
step lef-pins-selftest make check-lef-pins-selftest

# Committed hand-off views read inside a chip top
step views-check make views-check
step views-check-selftest make views-check-selftest
step model-flat-selftest make model-flat-selftest

# Constraints and taps on the placed design
step early signoff run signoff/carillon.toml --early build/carillon/place.def --out build/ci/signoff-early

# Floorplan and scan targets, flow reports, equivalence
step check-floorplan make check-floorplan
step check-floorplan-selftest make check-floorplan-selftest
step ci-gate make ci-gate
step equiv make equiv NUM_CORES=8

for name in "${failures[@]}"; do
  echo "failed step: $name (log: $log_dir/$name.log)"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
