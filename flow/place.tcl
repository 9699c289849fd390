# ==============================================================================
# place.tcl: settings of placement and its repairs
# ==============================================================================
# Sourced as PRE_GLOBAL_PLACE_TCL and PRE_RESIZE_TCL.

# Sizing keeps the Vt that synthesis chose. Left free, the placer's repairs
# sized most SLVT cells into LVT ones and lost the late paths that synthesis
# had made fast, while the SLVT share is held in synthesis.
set_opt_config -keep_sizing_vt 1
