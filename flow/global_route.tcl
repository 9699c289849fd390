# ==============================================================================
# global_route.tcl: router layers and capacities
# ==============================================================================
# Sourced as PRE_GLOBAL_ROUTE_TCL.

source [file join [file dirname [info script]] place.tcl]

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 belong to the chip.
set_routing_layers -signal M2-M7 -clock M4-M7

# Over the SRAMs, which block M1 to M4, M6 is the only horizontal layer, and
# the precoder's and Farrow units' buses cross the matrix table on it. No pin
# is reached there, so M6 keeps more of its tracks than the layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0.10
set_global_routing_layer_adjustment M7    0.25
