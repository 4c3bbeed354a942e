set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set_thread_count 2

proc fail {message} {
  puts "worst_paths: $message"
  puts "worst_paths: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

set database [setting PATHS_DB ""]
set corner [setting PATHS_CORNER slow]
set sdc [setting PATHS_SDC constraints/flow.sdc]
set spef [setting PATHS_SPEF ""]
set output [setting PATHS_REPORT ""]
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
if {$database eq "" || ![file isfile $database]} {
  fail "missing database '$database' (set PATHS_DB)"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "missing parasitics '$spef' (PATHS_SPEF)"
}
set database [file normalize $database]
if {$spef ne ""} {
  set spef [file normalize $spef]
}
if {$output ne ""} {
  set output [file normalize $output]
}

# The project's constraints source their parts by relative path.
cd $root
if {![file isfile $sdc]} {
  fail "missing constraints '$sdc' (PATHS_SDC)"
}

# DESIGN AND LIBRARIES
source [file join $root scripts/targets/corner_design.tcl]
load_corner_design $platform $database $corner

# PARASITICS
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set wires "extracted ([file tail $spef])"
} else {
  set estimate -placement
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set estimate -global_routing
      break
    }
  }
  set wires [dict get {-placement "placement estimate" -global_routing "global route estimate"} $estimate]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics $estimate
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree, which the constraints measure while they are
# read, so the wires must be annotated first. The estimate is made again once the clocks are known, so that the clock
# nets take their own layer.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics $estimate
}

# A path through a driver without parasitics is refused, because its wires would be shown at zero delay.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}

# PATH POINTS
# A path's points begin at the launching pin's output, so the clock-to-output delay is measured from the clock's
# arrival at the register's clock pin for the same clock edge.
proc clock_pin_arrival {pin tag side} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> clock edge]} {
    return ""
  }
  set arrival ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> path_clock path_edge]} {
        continue
      }
      if {$path_clock ne $clock || $path_edge ne $edge} {
        continue
      }
      if {$arrival eq "" || [tcl::mathfunc::$side [$path arrival] $arrival] != $arrival} {
        set arrival [$path arrival]
      }
    }
    $paths finish
  }
  return $arrival
}

proc loads {pin} {
  if {[get_property $pin is_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  return [expr {$count + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

proc driver_name {pin} {
  if {[get_property $pin is_port]} {
    return "input port drive"
  }
  return [get_property [$pin instance] ref_name]
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

proc slew {pin transition side} {
  return [[lindex [$pin vertices] 0] slew [expr {$transition eq "^" ? "rise" : "fall"}] $side]
}

proc check_parasitics {path_end} {
  global unannotated
  set pins [[lindex [get_property $path_end points] 0] pins]
  foreach point [get_property $path_end points] {
    lappend pins [$point pin]
  }
  set capture [$path_end target_clk_path]
  if {$capture ne "NULL"} {
    lappend pins {*}[$capture pins]
  }
  set bare {}
  foreach pin $pins {
    if {[$pin is_driver] && [dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
  if {[llength $bare]} {
    fail "the path to [get_full_name [get_property $path_end endpoint]] crosses [llength $bare] nets without\
      parasitics, first driven by [lindex $bare 0]"
  }
}

proc describe {path_end side} {
  check_parasitics $path_end
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set start_pin [$first pin]
  set origin [$first arrival]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set largest ""
  set largest_delay -1

  # Launch
  set launch ""
  if {[$start_pin is_driver] && ![get_property $start_pin is_port]} {
    set clock_pin [lindex [$first pins] 1]
    set launch [clock_pin_arrival $clock_pin [$first tag] $side]
    if {$launch eq ""} {
      fail "no clock arrival at [get_full_name $clock_pin] for the path from [get_full_name $start_pin]"
    }
    set origin $launch
    set cells 1
    set cell_delay [expr {[$first arrival] - $launch}]
    set largest_delay $cell_delay
    set largest [list cell $start_pin $start_pin [$first edge]]
  }

  # Stages
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set from [$previous pin]
    set delay [expr {[$point arrival] - [$previous arrival]}]
    if {[$pin is_driver] && ![get_property $pin is_port]} {
      incr cells
      set cell_delay [expr {$cell_delay + $delay}]
      set kind cell
      set driver $pin
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
      set kind wire
      set driver $from
    }
    if {$delay > $largest_delay} {
      set largest_delay $delay
      set largest [list $kind $driver $pin [$point edge] [$previous edge]]
    }
    set previous $point
  }

  # Summary
  set end_pin [$previous pin]
  set data_delay [expr {[$previous arrival] - $origin}]
  set lines {}
  set launch_text [expr {$launch eq "" ? "start arrival [ps $origin] ps" : "launch clock [ps $launch] ps"}]
  lappend lines [format "  slack %s ps, data arrival %s ps, %s, capture clock %s ps" [ps [$path_end slack]] \
    [ps [$previous arrival]] $launch_text [ps [$path_end target_clk_delay]]]
  lappend lines "  from [get_full_name $start_pin] ([clock_name [get_property $path_end startpoint_clock]])"
  lappend lines "  to   [get_full_name $end_pin] ([clock_name [get_property $path_end endpoint_clock]])"
  lappend lines [format "  data path %s ps: %d cells %s ps, wires %s ps" [ps $data_delay] $cells [ps $cell_delay] \
    [ps $wire_delay]]
  lassign $largest kind driver pin edge driver_edge
  set share [expr {$data_delay > 0 ? round(100 * $largest_delay / $data_delay) : 0}]
  set transition [expr {$edge eq "^" ? "rise" : "fall"}]
  if {$kind eq "cell"} {
    lappend lines [format "  largest: cell %s %s (%s, fanout %d), %s ps, %d%% of the data path, output slew %s ps" \
      [get_full_name $pin] $transition [driver_name $driver] [loads $driver] [ps $largest_delay] $share \
      [ps [slew $driver $edge $side]]]
  } else {
    lappend lines [format "  largest: wire %s -> %s %s (%s, fanout %d), %s ps, %d%% of the data path, slew %s ps\
      at the driver and %s ps at the load" [get_full_name $driver] [get_full_name $pin] $transition \
      [driver_name $driver] [loads $driver] [ps $largest_delay] $share [ps [slew $driver $driver_edge $side]] \
      [ps [slew $pin $edge $side]]]
  }
  return $lines
}

proc worst_ends {delay count} {
  set ends {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    lappend ends $path_end
    if {[llength $ends] == $count} {
      break
    }
  }
  return $ends
}

# REPORT
set lines [list "$corner corner, [file tail $database], $sdc, $wires wires, propagated clocks"]
set setup_ends [worst_ends max 3]
if {[llength $setup_ends] == 0} {
  fail "no constrained setup path in $database"
}
set rank 0
foreach path_end $setup_ends {
  incr rank
  lappend lines "" "setup $rank" {*}[describe $path_end max]
}
set hold_ends [worst_ends min 1]
if {[llength $hold_ends] == 0} {
  fail "no constrained hold path in $database"
}
lappend lines "" "hold 1" {*}[describe [lindex $hold_ends 0] min]

set text [join $lines "\n"]
if {$output ne ""} {
  set file [open $output w]
  puts $file $text
  close $file
}
puts $text

# CLASSES
# With PATHS_CLASSES=1 the worst path of each class of the plan's hazards follows: setup at SS, hold at FF.
if {[setting PATHS_CLASSES 0]} {
  set ::path_class_delay [expr {$corner eq "slow" ? "max" : "min"}]
  set ::path_class_scene $corner
  source [file join $root flow/path_classes.tcl]
  report_path_classes stdout
  if {$output ne ""} {
    set file [open $output a]
    report_path_classes $file
    close $file
  }
}
