# ==============================================================================
# cts.tcl: clock plan ahead of the tree builder
# ==============================================================================
# Sourced as PRE_CTS_TCL. The tree itself is built from CTS_ARGS.

# Clock wires estimated on M5
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The builder would give the SRAMs a macro tree of their own, clocked well
# apart from the registers around them. Their clock pins leave the net now,
# and post_cts.tcl hangs each on the register tree that it leaves here.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 940 "Clock pins of [llength $::sram_clock_pins] SRAMs left off the tree"
