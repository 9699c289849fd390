# ==============================================================================
# carillon_shift.sdc: scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode values (ps)
# ------------------------------------------------------------------------------
set scan_enable   1
set clk_period    10000
set hclk_period   10000

set layer_budget  3000
set dac_budget    3000
set fb_budget     3000
set hold_budget   3000
set ahb_budget    3000
set scan_budget   3000

# ------------------------------------------------------------------------------
# Clocks, ports and crossings
# ------------------------------------------------------------------------------
# The layout flow reads a copy of this file from its own results folder, so
# the common part is then taken from the project's folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/carillon_common.sdc]} {
  set constraints_dir constraints
}
source $constraints_dir/carillon_common.sdc
