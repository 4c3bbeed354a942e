# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The clock routing layers, M4 to M7, have 12 to 20.
set_wire_rc -clock -layer M5

# GATE PLACEMENT
# Each root clock gate moves to the centroid of its own sinks, so that its subtree starts from the group's middle.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  set master [$inst getMaster]
  set x [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 931 [format "%s placed at the centroid of %d sinks (%.2f, %.2f)" [$inst getName] $sinks \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# MACRO CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own. Their clock pins are taken off here and hung
# on their group's gated clock after the tree, ahead of the group's registers, so that the SRAM input hold needs
# fewer buffers.
global cts_macro_clocks
set cts_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    utl::error FLW 932 "[$inst getName]/clk is not on a gated clock"
  }
  lappend cts_macro_clocks $clock_pin $net
  $clock_pin disconnect
}
utl::info FLW 933 "[expr {[llength $cts_macro_clocks] / 2}] macro clock pins taken off before the tree"
