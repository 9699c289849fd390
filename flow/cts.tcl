# ==============================================================================
# cts.tcl: clock plan ahead of the tree builder
# ==============================================================================
# Sourced as PRE_CTS_TCL. The slew and skew aims of the tree come from CTS_ARGS.

# Clock wires estimated on M5
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The builder would give the SRAMs a macro tree of their own, clocked well
# apart from the registers around them. Each SRAM's clock gate leaves the net
# now, and post_cts.tcl hangs it on the register tree that it leaves here. An
# SRAM clocked without a gate leaves the net itself.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  set gate  ""
  foreach source [$net getITerms] {
    if { [$source isOutputSignal] && [string match ICG* [[[$source getInst] getMaster] getName]] } {
      set gate [$source getInst]
    }
  }
  if { $gate eq "" } {
    lappend ::sram_clock_pins [list [$inst getName] [$net getName] ""]
    $iterm disconnect
  } else {
    set input [$gate findITerm CLK]
    lappend ::sram_clock_pins [list [$inst getName] [[$input getNet] getName] [$gate getName]]
    $input disconnect
  }
}
utl::info FLW 940 "Clock pins of [llength $::sram_clock_pins] SRAMs left off the tree"

# ------------------------------------------------------------------------------
# Clock gates at their registers
# ------------------------------------------------------------------------------
# Placement leaves a gate where its enable logic pulls it, a median 15 um and
# up to 80 um from the registers that it clocks. Each gate moves to the mean
# place of its registers, so that the gated branch is short and the ungated
# trunk, which runs anyway, carries the distance.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set output [$inst findITerm GCLK]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm getInst] eq $inst } { continue }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if { $count == 0 } { continue }
  set box [$inst getBBox]
  set x [expr { $sum_x / $count - ([$box xMax] - [$box xMin]) / 2 }]
  set y [expr { $sum_y / $count - ([$box yMax] - [$box yMin]) / 2 }]
  $inst setLocation $x $y
  incr moved
}
detailed_placement
utl::info FLW 944 "Clock gates moved to their registers: $moved"

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------
# Leaves are sized by their load, from BUFx4 for a few registers to BUFx12 for
# a full cluster, and the trunk is BUFx12. BUFx12f and larger cells are left
# out: their input pin is twice that of BUFx12 and, in the stock tree, they
# took two thirds of the clock power. The tree is SLVT: at 626 ps its LVT
# twin put the registers 271 to 293 ps behind the pin, and the 5% derates on
# the branches that two registers do not share left the launch clocks of the
# worst paths late; SLVT took the tree to 228 to 251 ps and the worst setup
# behind the tree from -30.2 to -13.3 ps (runs/27). At 678 ps with gated SRAM
# clocks, SL still read +7.0 ps at global route with 1,066 hold buffers, and
# L -0.5 ps with 1,217 for 0.61 mW less clock power (runs/30).
set vt $::env(CARILLON_TREE_VT)
set_cts_config -buf_list "BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt" \
               -root_buf BUFx12_ASAP7_75t_$vt
