# ==============================================================================
# lock_spares.tcl: spare cells fixed where placement legalized them
# ==============================================================================
# Sourced as POST_DETAIL_PLACE_TCL. The field's reach is set where placement
# legalizes the groups. Later legalizations, behind the tree, at global route
# and in the ECO round, would push the spares aside for new buffers: at 88%
# they moved 756 of 2,376 spares by up to 4.6 um and took the reach of aoi21
# and oai21 from 15.1 and 15.4 um to 16.0 and 16.1 um. FIRM keeps them, and
# the legalizer places the new cells around them.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
utl::info FLW 976 "Spare cells fixed after detailed placement: $firm"
