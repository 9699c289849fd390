# ==============================================================================
# global_route.tcl: router layers and capacities
# ==============================================================================
# Sourced as PRE_GLOBAL_ROUTE_TCL.

source [file join [file dirname [info script]] place.tcl]

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 belong to the chip.
set_routing_layers -signal M2-M7 -clock M4-M7

# Over the SRAMs, which block M1 to M4, M6 is the only horizontal layer, and
# the precoder's and Farrow units' buses cross the matrix table on it. No pin
# is reached there, so M6 keeps more of its tracks than the layers below. At
# 88% the probe's and precoder's nets over the matrix table's north-east
# corner left one gcell edge a track over a 10% reserve, with free tracks
# under it, so M6 keeps 5%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0.05
set_global_routing_layer_adjustment M7    0.25

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------
# The repair takes the hold options of the make include, which keep it from
# padding ends that already meet the hold margin.
proc repair_timing_helper { args } {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) {*}$::env(CARILLON_HOLD_REPAIR_ARGS) {*}$args -verbose
  # After a repair of setup, SLVT twins take what is left on the global
  # routes' parasitics (slvt_swap.tcl), holding hold as the tree's stage does.
  if { "-hold" ni $args && [info exists ::env(CARILLON_SLVT_GRT_TARGET)] } {
    source [file join $::env(CARILLON_FLOW_DIR) slvt_swap.tcl]
    set ::carillon_slvt_hold_guard $::env(HOLD_SLACK_MARGIN)
    ::carillon_slvt_swap $::env(CARILLON_SLVT_GRT_TARGET) $::env(CARILLON_SLVT_MAX_SHARE) \
      $::env(REPORTS_DIR)/slvt_grt.rpt
  }
}

# ------------------------------------------------------------------------------
# Downsizing before detailed routing
# ------------------------------------------------------------------------------
# The flow calls its power recovery between two incremental global routes, so
# the downsizing takes its place there. The router's own recovery resized no
# cell on this design.
proc recover_power_helper { } {
  source [file join $::env(CARILLON_FLOW_DIR) downsize.tcl]
}
set ::env(CARILLON_FLOW_DIR) [file dirname [info script]]
