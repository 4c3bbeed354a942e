# IR DROP ESTIMATE
# The static drop of both rails, fed at the bump points of the plan, as sign-off computes it on the routed block. It
# runs in a session without Liberty, as sign-off's does.
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(IR_REPORT) w]

# RESISTANCE
# Sheet resistance in ohm per square and cut resistance in ohm, as sign-off applies them. The platform gives M8 and M9
# none.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
  M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# POWER
# The cells share the full-load cell power that sign-off measured over the workload in proportion to their area,
# because default activity put up to 20 times the mean density on XOR trees where the workload put at most 3 times.
# Every macro draws the sign-off figure of its Liberty power plus 1.2 mW.
set cell_watts [expr {$::env(IR_CELL_POWER_MW) * 1e-3}]
set macro_watts [expr {$::env(IR_MACRO_POWER_MW) * 1e-3}]
set cells {}
set total 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] $macro_watts
    incr macros
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst $area
    set total [expr {$total + $area}]
  }
}
foreach {inst area} $cells {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$area * $cell_watts / $total}]
}
puts $report [format "power: %d cells at %.2f mW, %d macros at %.2f mW, %.2f mW in all" [expr {[llength $cells] / 2}] \
  [expr {$cell_watts * 1e3}] $macros [expr {$macro_watts * 1e3}] [expr {($cell_watts + $macros * $macro_watts) * 1e3}]]

# SOURCES
# The supply pins become plain wires and the feed points become the only pins, as in sign-off's analysis.
set points [dict create]
set file [open $::env(IR_POINTS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 4} {
    dict lappend points [lindex $line 0] [lrange $line 1 3]
  }
}
close $file

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    set half 800
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
      [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# ANALYSIS
foreach net_name {VDD VSS} {
  set voltages $::env(IR_VOLTAGES)_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages
  set worst 0.0
  set worst_place ""
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net_name eq "VDD" ? 0.7 - [lindex $fields end] : [lindex $fields end]}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place [lrange $fields 0 end-1]
    }
  }
  close $file
  puts $report [format "ir_drop %s %.2f%% %.1f mV at %s" $net_name [expr {100.0 * $worst / 0.7}] [expr {$worst * 1e3}] \
    $worst_place]
}

# M7 TRACKS
# Supply straps on M7 take signal tracks from the top routing layer. Over the logic only the core grid's straps do,
# which run the core's full height: the spans that they and their spacing cover.
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set core [$block getCoreArea]
set spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$core dy] / 2} {
        lappend spans [list [expr {[$box xMin] - [$m7 getSpacing]}] [expr {[$box xMax] + [$m7 getSpacing]}]]
      }
    }
  }
}
set covered 0
set reach -1
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  set left [expr {max($left, $reach)}]
  if {$right > $left} {
    incr covered [expr {$right - $left}]
    set reach $right
  }
}
puts $report [format "M7 supply straps take %.0f of %.0f tracks over the logic" [expr {double($covered) / $pitch}] \
  [expr {double([$core dx]) / $pitch}]]
close $report
puts [exec cat $::env(IR_REPORT)]
