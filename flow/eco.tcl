# ==============================================================================
# eco.tcl: timing repair round on the routed database
# ==============================================================================
# Reads ECO_ODB with the parasitics of ECO_SPEF_SLOW and ECO_SPEF_FAST,
# repairs what is left of slew, setup and hold, routes the changed nets again
# and writes ECO_RESULT, its DEF and its parasitics into ECO_DIR.

set_thread_count $::env(NUM_CORES)
set eco_dir $::env(ECO_DIR)

# ------------------------------------------------------------------------------
# Libraries, design and parasitics
# ------------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach { corner kit } { slow SS fast FF } {
  foreach vt { LVT SLVT } {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit}_nldm_*.lib*] {
      if { ![string match *FAKE* $lib] } { read_liberty -corner $corner $lib }
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
  foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The port delays name the register nearest the mean clock arrival as it
# stands when the constraints are read, so the parasitics come first.
set ::clock_tree_built 1
source $::env(ECO_SDC)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG* *_ASAP7_75t_R}
source [file join [file dirname [info script]] global_route.tcl]

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Cells before the round
# ------------------------------------------------------------------------------
# Each instance's master, place and nets, so that the nets of every new,
# resized, moved or removed cell can be found afterwards.
# An SLVT twin has the size and pin shapes of its LVT cell (slvt_swap.tcl
# takes no other), so a swap between the two keeps the cell's place and wires,
# and the state names the master without its Vt.
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } { lappend nets [[$iterm getNet] getName] }
  }
  set master [regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_vt}]
  return [list $master [$inst getLocation] [$inst getOrient] $nets]
}

set block [ord::get_db_block]
remove_fillers
array set before {}
foreach inst [$block getInsts] { set before([$inst getName]) [cell_state $inst] }

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_route -start_incremental

# Repair runs only where a check fails, and hold repair takes the options of
# the make include, which leave ends that meet the margin as they are.
set margin $::env(HOLD_SLACK_MARGIN)
set hold_options $::env(CARILLON_HOLD_REPAIR_ARGS)
repair_design
# SLVT twins first, ranked by the slack gained per leakage added, on
# sign-off's extraction; then the rest of setup repair where that leaves a miss.
source [file join [file dirname [info script]] slvt_swap.tcl]
set ::carillon_slvt_hold_guard $margin
::carillon_slvt_swap $::env(CARILLON_SLVT_TARGET) $::env(CARILLON_SLVT_MAX_SHARE) $eco_dir/slvt_eco.rpt
if { [sta::worst_slack -max] < 0 } { repair_timing -setup }
if { [sta::worst_slack -min] < $margin } { repair_timing -hold -hold_margin $margin {*}$hold_options }

# Hold under the shift constraints too, as after the tree
source $::env(ECO_SHIFT_SDC)
if { [sta::worst_slack -min] < $margin } { repair_timing -hold -hold_margin $margin {*}$hold_options }
source $::env(ECO_SDC)

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] || [$inst getPlacementStatus] ne "PLACED" } { continue }
  if { [lindex $before($name) 0] eq [lindex [cell_state $inst] 0] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# Wires of nets whose pins changed or moved are removed, and the router lays
# them again from new guides.
array set changed {}
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [cell_state $inst]
  if { [info exists before($name)] && $before($name) eq $state } {
    unset before($name)
    continue
  }
  foreach net [lindex $state 3] { set changed($net) 1 }
  if { [info exists before($name)] } {
    foreach net [lindex $before($name) 3] { set changed($net) 1 }
    unset before($name)
  }
}
foreach name [array names before] {
  foreach net [lindex $before($name) 3] { set changed($net) 1 }
}
set rewired 0
foreach name [array names changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } { continue }
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
utl::info FLW 950 "ECO: [array size changed] nets changed, $rewired wires removed"

global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
check_placement
global_connect

write_db $::env(ECO_RESULT)
write_def $eco_dir/eco.def
# Taps, fill and decap cells stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in { CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL } } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco_dir/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/eco.spef
read_spef -corner slow $eco_dir/eco.spef
read_spef -corner fast $eco_dir/eco.spef
utl::info FLW 951 [format "ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
