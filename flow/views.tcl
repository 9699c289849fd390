# ==============================================================================
# views.tcl: abstract, netlist and constraints for the chip
# ==============================================================================
# Reads VIEW_ODB and VIEW_SPEF and writes the LEF abstract, the netlist and
# the functional constraints into VIEW_DIR. The timing models come from
# timing_model.tcl, one session a corner.

set_thread_count $::env(NUM_CORES)
set view_dir $::env(VIEW_DIR)

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt { LVT SLVT } {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if { ![string match *FAKE* $lib] } { read_liberty $lib }
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The port delays name the register nearest the mean clock arrival as it
# stands when the constraints are read, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $view_dir/carillon.lef
# Taps, fill and decap cells stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in { CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL } } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view_dir/carillon.v
write_sdc -digits 3 $view_dir/carillon.sdc

# ------------------------------------------------------------------------------
# Constraints of the timing models
# ------------------------------------------------------------------------------
# The models are written without the driving cell of the inputs, which would
# otherwise be counted into every arc from a port, the clock's too. The chip
# adds its own drivers.
set source [open $view_dir/carillon.sdc]
set target [open $::env(VIEW_MODEL_SDC) w]
foreach line [split [read $source] \n] {
  if { ![string match "set_driving_cell *" $line] } { puts $target $line }
}
close $source
close $target
