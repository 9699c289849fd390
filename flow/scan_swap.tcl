# ==============================================================================
# scan_swap.tcl: flip-flops to scan flip-flops
# ==============================================================================
# Sourced as POST_FLOORPLAN_TCL. scan_twin comes from floorplan.tcl. Each
# DFFHQN is rebuilt as the SDFH of the same drive and Vt, in place and under
# its own name. SE goes to scan_en now, SI stays open until the chains are
# stitched after global placement.

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if { $twin eq "" } { continue }

  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  foreach { pin net } $nets {
    if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 910 "Scan swap: $swapped flip-flops to SDFH"

# ------------------------------------------------------------------------------
# Constraints again
# ------------------------------------------------------------------------------
# Swapped flip-flops are new instances, so exceptions that name them (the
# bridge's held data) were dropped; reading the constraints again restores them
# before the flow writes its floorplan SDC.
source $::env(CARILLON_SDC)
