# ==============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==============================================================================
# Sourced as POST_GLOBAL_PLACE_TCL. Each clock domain gets chains in proportion
# to its flip-flops, at least one, and its chains differ in length by at most
# one. A chain runs north along the west half of its strip of the die and back
# south along the east half, so both ends lie near the south edge. This order
# serves placement only: scan_order.tcl stitches the chains again along the
# clock tree once it is built.

# The placement before stitching is kept as a database of its own.
write_db $::env(RESULTS_DIR)/3_3_place_gp_unstitched.odb

set block [ord::get_db_block]
set chains 16
if { [info exists ::env(CARILLON_SCAN_CHAINS)] && $::env(CARILLON_SCAN_CHAINS) ne "" } {
  set chains $::env(CARILLON_SCAN_CHAINS)
}

# ------------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ------------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# its port.
proc clock_root { net } {
  if { [info exists ::clock_root_of($net)] } { return $::clock_root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { set root [$bterm getName] }
  }
  if { $root eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if { $input eq "NULL" } { set input [$inst findITerm A] }
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set ::clock_root_of($net) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } { lappend flops $inst }
}
array unset domain_flops
foreach inst $flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root ni { clk hclk } } {
    utl::error FLW 920 "Scan flip-flop [$inst getName] is clocked from '$root', not clk or hclk"
  }
  lappend domain_flops($root) $inst
}

# ------------------------------------------------------------------------------
# Chains for each domain
# ------------------------------------------------------------------------------
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc by_x { a b } { return [expr { [lindex $a 1] - [lindex $b 1] }] }
proc by_y { a b } { return [expr { [lindex $a 2] - [lindex $b 2] }] }

# $count chains of nearly equal length from $insts, each as a U through its strip
proc strips { insts count } {
  set items {}
  foreach inst $insts { lappend items [list $inst {*}[centre $inst]] }
  set items [lsort -command by_x $items]
  set total [llength $items]
  set result {}
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr { ($k * $total) / $count }]
    set last  [expr { (($k + 1) * $total) / $count - 1 }]
    set strip [lrange $items $first $last]
    set half  [expr { [llength $strip] / 2 }]
    set up    [lsort -command by_y [lrange $strip 0 [expr { $half - 1 }]]]
    set down  [lsort -decreasing -command by_y [lrange $strip $half end]]
    set chain {}
    foreach item [concat $up $down] { lappend chain [lindex $item 0] }
    lappend result $chain
  }
  return $result
}

set total [llength $flops]
set hclk_flops [expr { [info exists domain_flops(hclk)] ? [llength $domain_flops(hclk)] : 0 }]
set clk_flops  [expr { [info exists domain_flops(clk)] ? [llength $domain_flops(clk)] : 0 }]
set hclk_chains [expr { $hclk_flops == 0 ? 0 : max(1, round(double($chains) * $hclk_flops / $total)) }]
set clk_chains  [expr { $chains - $hclk_chains }]

set all_chains {}
if { $clk_chains > 0 }  { lappend all_chains {*}[strips $domain_flops(clk) $clk_chains] }
if { $hclk_chains > 0 } { lappend all_chains {*}[strips $domain_flops(hclk) $hclk_chains] }

# ------------------------------------------------------------------------------
# Ports in order along the south edge
# ------------------------------------------------------------------------------
proc port_x { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
proc chain_x { chain } {
  set sum 0
  foreach inst $chain { set sum [expr { $sum + [lindex [centre $inst] 0] }] }
  return [expr { $sum / [llength $chain] }]
}
set ports {}
for { set k 0 } { $k < $chains } { incr k } {
  lappend ports [list $k [expr { ([port_x "scan_in\[$k\]"] + [port_x "scan_out\[$k\]"]) / 2 }]]
}
set ports [lsort -command by_x $ports]
set ordered {}
foreach chain $all_chains { lappend ordered [list $chain [chain_x $chain]] }
set ordered [lsort -command by_x $ordered]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# A buffer stands at each scan port, as at every other switching port. The
# scan_out ports are tied low in the RTL: their tie or buffer is replaced.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}
proc place_near { inst target } {
  lassign [centre $target] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lengths {}
foreach port $ports entry $ordered {
  set k     [lindex $port 0]
  set chain [lindex $entry 0]
  lappend lengths [llength $chain]

  set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set head   [odb::dbInst_create $block $buffer "scan_in_buffer_$k"]
  set head_net [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$head findITerm A] connect $in_net
  [$head findITerm Y] connect $head_net
  place_near $head [lindex $chain 0]

  set previous $head_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } { lappend drivers [$iterm getInst] }
  }
  foreach driver $drivers {
    set feed "NULL"
    if { [$driver findITerm A] ne "NULL" } { set feed [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    if { $feed ne "NULL" && [llength [$feed getITerms]] == 1 } {
      set tie [[lindex [$feed getITerms] 0] getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } { odb::dbInst_destroy $tie }
    }
    if { $feed ne "NULL" && [llength [$feed getITerms]] == 0 } { odb::dbNet_destroy $feed }
  }
  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $out_net
  place_near $tail [lindex $chain end]
}

utl::info FLW 921 "Scan chains: $clk_chains on clk ($clk_flops flip-flops), $hclk_chains on hclk ($hclk_flops), lengths $lengths"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The field comes after the stitch, so its flip-flops are in no chain.
source [file join [file dirname [info script]] spares.tcl]
