# ==============================================================================
# carillon_func.sdc: functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode values (ps)
# ------------------------------------------------------------------------------
set scan_enable   0
set clk_period    678
set hclk_period   2500

set layer_budget  300
set dac_budget    270
set fb_budget     340
set hold_budget   370
set ahb_budget    1250
set scan_budget   300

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
