# ==============================================================================
# downsize.tcl: smallest masters where setup allows
# ==============================================================================

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# A cell may take the smallest master of its function and Vt that the flow may
# place (the masters differ only in the drive). Clock-tree cells, clock gates,
# flip-flops, ties, dont_touch cells and spares keep theirs.
set block [ord::get_db_block]
set libraries [[ord::get_db] getLibs]
set allowed {}
foreach library $libraries {
  foreach master [$library getMasters] {
    set name [$master getName]
    if { ![regexp {^([A-Z0-9]+[A-Za-z0-9]*?)x([0-9p]+)f?_ASAP7_75t_(L|SL)$} $name -> base drive vt] } { continue }
    if { [llength [get_lib_cells -quiet */$name]] == 0 } { continue }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } { set barred 1 }
    }
    if { $barred } { continue }
    set family "${base}_$vt"
    set area [expr { [$master getWidth] * [$master getHeight] }]
    if { ![dict exists $allowed $family] || $area < [lindex [dict get $allowed $family] 1] } {
      dict set allowed $family [list $name $area]
    }
  }
}

proc output_slack { inst } {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } { set worst $slack }
  }
  return $worst
}

set candidates {}
set area_before 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$inst isDoNotTouch] || [string match spare_* [$inst getName]] } { continue }
  if { [$master isSequential] || [regexp {^(ICG|TIE|SDF|DFF|TAP|FILL|DECAP)} $name] } { continue }
  if { ![regexp {^([A-Z0-9]+[A-Za-z0-9]*?)x([0-9p]+)f?_ASAP7_75t_(L|SL)$} $name -> base drive vt] } { continue }
  set family "${base}_$vt"
  if { ![dict exists $allowed $family] } { continue }
  lassign [dict get $allowed $family] smallest smallest_area
  if { $smallest eq $name } { continue }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { set on_clock 1 }
  }
  if { $on_clock } { continue }
  # Cells on no timed path keep their size: scan_en is a constant in func, so
  # its buffer tree has no slack here, yet its slew is judged in every mode.
  set slack [output_slack $inst]
  if { $slack >= 1e29 } { continue }
  lappend candidates [list [$inst getName] $name $smallest $slack]
}
utl::info FLW 951 "Downsizing: [llength $candidates] cells above their smallest master"

# ------------------------------------------------------------------------------
# Swaps in slack bands
# ------------------------------------------------------------------------------
# A band is swapped at once and kept if setup stays at the margin (or at the
# worst slack before, where that is less), hold gets no worse and no slew or
# load limit breaks anew; else it is halved and tried again, down to single
# cells. The parasitics are estimated afresh first, because the incremental
# route that the flow opens around this step changes their reading.
estimate_parasitics -global_routing
set margin [expr { min($::env(CARILLON_DOWNSIZE_MARGIN), [sta::worst_slack -max]) }]
set hold_floor [expr { min([sta::worst_slack -min], $::env(HOLD_SLACK_MARGIN)) }]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

proc swap { cells index } {
  foreach cell $cells { replace_cell [lindex $cell 0] [lindex $cell $index] }
}
proc holds { margin hold_floor slew_before cap_before } {
  estimate_parasitics -global_routing
  return [expr { [sta::worst_slack -max] >= $margin && [sta::worst_slack -min] >= $hold_floor \
                 && [sta::max_slew_violation_count] <= $slew_before \
                 && [sta::max_capacitance_violation_count] <= $cap_before }]
}
proc try_cells { cells margin hold_floor slew_before cap_before } {
  if { [llength $cells] == 0 } { return 0 }
  swap $cells 2
  if { [holds $margin $hold_floor $slew_before $cap_before] } { return [llength $cells] }
  swap $cells 1
  if { [llength $cells] == 1 } { return 0 }
  set half [expr { [llength $cells] / 2 }]
  set kept [try_cells [lrange $cells 0 [expr { $half - 1 }]] $margin $hold_floor $slew_before $cap_before]
  incr kept [try_cells [lrange $cells $half end] $margin $hold_floor $slew_before $cap_before]
  return $kept
}

set area_start [rsz::design_area]
set swapped 0
set band_base $::env(CARILLON_DOWNSIZE_MARGIN)
foreach band { 200 100 60 40 30 } {
  set cells {}
  set rest {}
  foreach cell $candidates {
    if { [lindex $cell 3] >= $band_base + $band } { lappend cells $cell } else { lappend rest $cell }
  }
  set candidates $rest
  set kept [try_cells $cells $margin $hold_floor $slew_before $cap_before]
  incr swapped $kept
  utl::info FLW 952 [format "Downsizing: slack over %.0f ps, %d of %d cells take the smallest master" \
    [expr { $band_base + $band }] $kept [llength $cells]]
}
estimate_parasitics -global_routing
set area_end [rsz::design_area]
utl::info FLW 950 [format "Downsizing: %d cells, %.1f um2 recovered, setup WNS %.1f ps, hold WNS %.1f ps" \
  $swapped [expr { ($area_start - $area_end) * 1e12 }] [sta::worst_slack -max] [sta::worst_slack -min]]
