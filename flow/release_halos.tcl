# ==============================================================================
# release_halos.tcl: macro halos removed after global placement
# ==============================================================================
# Sourced as PRE_RESIZE_TCL. Global placement has kept the pin-edge strips of
# floorplan.tcl sparse; the later steps legalize into them.

set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 930 "Released $released macro halos"

source [file join [file dirname [info script]] place.tcl]
