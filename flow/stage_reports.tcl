# STAGE REPORTS
# Sourced at the end of a stage with stage_name set. Slack is read with the stage's own parasitics, and clock
# latencies are the mean of early and late arrival at each register's active edge, as sign-off takes them.
source /opt/signoff/sdc.tcl
set report [open $::env(REPORTS_DIR)/${stage_name}_summary.rpt w]

# SLACK
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# CLOCK GROUPS
# Each sink is assigned to the clock gate above it by walking the tree down from every gate's output.
set block [ord::get_db_block]
set group_of {}
set tree_cells 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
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
        incr tree_cells
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        dict set group_of [$inst getName] [$gate getName]
      }
    }
  }
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock_name [dict keys $latencies] {
  dict for {pin corners} [dict get $latencies $clock_name] {
    set gate [dict get $group_of [[sta::sta_to_db_inst [$pin instance]] getName]]
    dict for {corner time} $corners {
      dict lappend group_times $gate,$corner $time
      dict lappend clock_times $clock_name,$corner $time
    }
  }
}
foreach macro [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
  set pin [get_pins -of_objects $macro -filter "name == clk"]
  regsub {_macro$} [dict get $group_of [[sta::sta_to_db_inst $macro] getName]] "" gate
  dict for {clock_name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners {
      dict lappend macro_times $gate,$corner $time
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts $report [format "\n%-32s %6s %9s %9s %9s %9s %9s %9s" gate sinks "SS mean" "SS min" "SS max" "FF mean" \
  "FF min" "FF max"]
foreach gate [lsort [lsort -unique [dict values $group_of]]] {
  if {![dict exists $group_times $gate,slow]} {
    continue
  }
  set line [format "%-32s %6d" $gate [llength [dict get $group_times $gate,slow]]]
  foreach corner {slow fast} {
    set times [dict get $group_times $gate,$corner]
    append line [format " %9.1f %9.1f %9.1f" [expr {1e12 * [mean $times]}] \
      [expr {1e12 * [tcl::mathfunc::min {*}$times]}] [expr {1e12 * [tcl::mathfunc::max {*}$times]}]]
  }
  puts $report $line
}
puts $report ""
foreach key [lsort [dict keys $macro_times]] {
  lassign [split $key ,] gate corner
  set times [dict get $macro_times $key]
  set offset [expr {1e12 * ([mean $times] - [mean [dict get $group_times $key]])}]
  puts $report [format "macros of %-32s %-5s %2d  mean %7.1f ps, %+6.1f ps from the group's registers" $gate \
    $corner [llength $times] [expr {1e12 * [mean $times]}] $offset]
}
puts $report ""
foreach key [lsort [dict keys $clock_times]] {
  set times [dict get $clock_times $key]
  puts $report [format "%-14s registers %5d  mean %7.1f  spread %6.1f ps" $key [llength $times] \
    [expr {1e12 * [mean $times]}] [expr {1e12 * ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]]
}

# CELLS AND AREA
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts $report [format "\ncells %d, hold buffers %d, clock tree cells %d, cell area %.0f um2, utilization %.1f%%" \
  $cells $hold_cells $tree_cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage_name}_summary.rpt]
