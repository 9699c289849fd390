# ==============================================================================
# synth_choices.tcl: a synthesis script, then the record of its choices
# ==============================================================================
# Run as: gatesyn tools/synth_choices.tcl SCRIPT
# SCRIPT is a synthesis script of this project (that of release 1.1 for the
# functional ECO). It runs as ever and writes its netlist; report_choices then
# records how its operators were built and which polarity its registers took,
# into the file that SYNTH_CHOICES names. A later synthesis of the changed RTL
# reads that file with synthesize -like, so that the logic which the change
# leaves alone is built as in the start.

if { [llength $argv] != 1 } {
  error "synth_choices.tcl: give the synthesis script as the one word"
}
if { ![info exists ::env(SYNTH_CHOICES)] || $::env(SYNTH_CHOICES) eq "" } {
  error "synth_choices.tcl: SYNTH_CHOICES is not set"
}
source [lindex $argv 0]
report_choices > $::env(SYNTH_CHOICES)
if { [file size $::env(SYNTH_CHOICES)] == 0 } {
  error "synth_choices.tcl: report_choices wrote nothing"
}
