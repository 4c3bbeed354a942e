# CLOCK TREE PICTURE
# Writes boxes for flow/picture.py: each register and macro coloured by the unit whose name matches its clock group,
# and the gates and tree buffers in white. The port and always-enabled groups are grey.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set colour_of {
  u_gate_fifo u_fifo u_gate_norm u_normalizer u_gate_min u_min_tree u_gate_regs u_reg_file
  u_gate_reg_port u_reg_port u_gate_port unattributed u_gate_always unattributed
}

proc box_line {group box} {
  return [format "%s %.3f %.3f %.3f %.3f" $group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out [box_line die [$block getDieArea]]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$gate getName]]
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
    set group lane$lane
  } else {
    set group [dict get $colour_of [lindex [split $name .] 0]]
  }
  puts $out [box_line pin [$gate getBBox]]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        puts $out [box_line pin [$inst getBBox]]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        puts $out [box_line $group [$inst getBBox]]
      }
    }
  }
}
close $out
