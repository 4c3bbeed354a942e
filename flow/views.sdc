# One mode's constraints as the views need them. The Tcl variable views_mode names the mode, and views_model is 1 for
# the Liberty models (func only) and 0 for the handed-off constraints.

# SCAN ENABLE
# Both modes hold scan_en constant, and OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at
# 1. In func that stops the two always-enabled gates, which take the inverted scan_en as enable, so every clk_reg
# register and the core reset synchronizers would be left untimed. In shift it stops every gate, and neither clock
# would reach a register. The port budgets would then find no reference register, so the case analysis is held back
# while the block's constraints are read, and set at the end.
set views_cases {}
rename set_case_analysis set_case_analysis_block
proc set_case_analysis {value objects} {
  lappend ::views_cases [list $value $objects]
}

# CLOCK PORT DRIVE
# write_timing_model adds the clock port's driving cell to every arc of the model. OpenSTA can neither remove a
# driving cell nor let set_drive override one, so for the models the cell is kept off the clock ports.
rename set_driving_cell set_driving_cell_block
proc set_driving_cell {args} {
  set ports [get_ports [lindex $args end]]
  if {$::views_model} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports [lmap port $ports {
      if {[get_full_name $port] in $clock_ports} continue
      set port
    }]
  }
  if {[llength $ports]} {
    set_driving_cell_block {*}[lrange $args 0 end-1] $ports
  }
}

source constraints/$views_mode.sdc

rename set_driving_cell {}
rename set_driving_cell_block set_driving_cell
rename set_case_analysis {}
rename set_case_analysis_block set_case_analysis

# The handed-off constraints keep the case analysis as written. The models take scan_en's value on the test-enable
# pins of the clock gates and scan flops instead, which leaves the enable of the always-enabled gates free, and
# scan_en is a false path because it never switches in functional operation.
foreach case $views_cases {
  lassign $case value objects
  if {$views_model && [get_full_name $objects] eq "scan_en"} {
    set_case_analysis $value [get_pins */SE]
    set_false_path -from $objects
  } else {
    set_case_analysis $value $objects
  }
}
