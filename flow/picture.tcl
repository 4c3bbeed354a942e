# PLACED PICTURE
# Writes one rectangle a line (group, corners in um) for flow/picture.py: macros, cells by unit, blockages and pins.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {group box} {
  return [format "%s %.3f %.3f %.3f %.3f" $group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    set group lane$lane
  } elseif {[regexp {^(u_fifo|u_normalizer|u_min_tree|u_decision|u_reg_port|u_reg_file)\.} $name -> unit]} {
    set group $unit
  } else {
    set group unattributed
  }
  puts $out [box_line $group [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $out [box_line pin [$pin getBBox]]
  }
}
close $out
