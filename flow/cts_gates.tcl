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
# On its group's gated net an SRAM came 50 to 70 ps after the lane's registers, behind a long wire from the root
# gate. Each group with macros gets a copy of its root gate, on the same clock, enable and test enable, beside its
# macros. The copy is a sink of the top tree like the group's own gate, so the macros, hung on it after the tree,
# run ahead of the group's registers by about the depth of the group's subtree. The macro clock pins are taken off
# here, so that the tree builder does not put its buffers into the macro rows.
global cts_macro_clocks
set cts_macro_clocks {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    utl::error FLW 932 "[$inst getName]/clk is not on a gated clock"
  }
  dict lappend macro_pins $net $clock_pin
}

# MACRO_CLOCK_GATE (the four-lane derivative) names a stronger copy. There a lane's three macros spread over 50 um,
# and ICGx4 took 37 ps at FF to drive the wire, so the macros led their registers by only 20 to 29 ps.
set macro_gate_name ICGx4_ASAP7_75t_R
if {[info exists ::env(MACRO_CLOCK_GATE)] && $::env(MACRO_CLOCK_GATE) ne ""} {
  set macro_gate_name $::env(MACRO_CLOCK_GATE)
}
set macro_gate [[ord::get_db] findMaster $macro_gate_name]
if {$macro_gate eq "NULL"} {
  utl::error FLW 939 "no clock gate cell $macro_gate_name"
}
dict for {net pins} $macro_pins {
  set gate [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block $macro_gate "[$gate getName]_macro"]
  foreach term {CLK ENA SE} {
    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  set macro_net [odb::dbNet_create $block "[$net getName]_macro"]
  $macro_net setSigType CLOCK
  [$copy findITerm GCLK] connect $macro_net

  set sum_x 0.0
  set sum_y 0.0
  foreach clock_pin $pins {
    $clock_pin disconnect
    set box [$clock_pin getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  $copy setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
  $copy setPlacementStatus PLACED
  lappend cts_macro_clocks $macro_net $pins
  utl::info FLW 933 [format "%d macro clock pins of %s taken off, for %s at (%.2f, %.2f)" [llength $pins] \
    [$net getName] [$copy getName] [ord::dbu_to_microns [lindex [$copy getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$copy getLocation] 1]]]
}
detailed_placement
