set limit_ps 80.0
set planned_lead_ps 35.0
set lead_window_ps {30.0 130.0}            ;# hold into the macros at FF, hold on their read data at SS
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set_thread_count 2

proc fail {message} {
  puts "clock_skew: $message"
  puts "clock_skew: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The clock's rising edge reaches an inverted pin as a fall, so both transitions are searched for paths that start
# at the rising edge of the clock source.
proc rise_arrival {pin source} {
  set arrival ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {$start eq "NULL" || [$start edge] ne "^" || [get_full_name [$start pin]] ne $source} {
        continue
      }
      if {$arrival eq "" || [$path arrival] > $arrival} {
        set arrival [$path arrival]
      }
    }
    $paths finish
  }
  if {$arrival eq "" || abs($arrival) > 1e-6} {
    return ""
  }
  return [expr {1e12 * $arrival}]
}

set database [setting SKEW_DB ""]
set corner [setting SKEW_CORNER slow]
set sdc [setting SKEW_SDC constraints/flow.sdc]
set spef [setting SKEW_SPEF ""]
set pre_tree [setting SKEW_PRE_TREE 0]
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
if {$database eq "" || ![file isfile $database]} {
  fail "missing database '$database' (set SKEW_DB)"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "missing parasitics '$spef' (SKEW_SPEF)"
}
set database [file normalize $database]
if {$spef ne ""} {
  set spef [file normalize $spef]
}
cd $root

# DESIGN AND LIBRARIES
source [file join $root scripts/targets/corner_design.tcl]
load_corner_design $platform $database $corner
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
set_propagated_clock $clocks

# The final flow writes its SPEF from a single extraction, which on ASAP7 serves both corners, so the slow and fast
# figures differ only in the Liberty files.
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
} else {
  source $platform/setRC.tcl

  # Clock wires on M5, as the clock tree stage of the flow estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# REGISTERS AND MACROS
# Macros run ahead of their registers on purpose, so they are kept out of the register skew and judged on their lead.
set register_pins {}
set macro_pins {}
foreach clock $clocks {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock]} {
      dict set macro_pins $name [$instance getName] $pin
    } else {
      dict set register_pins $name [$instance getName] $pin
    }
  }
}
set clocked {}
foreach pins [concat [dict values $register_pins] [dict values $macro_pins]] {
  foreach instance [dict keys $pins] {
    dict set clocked $instance 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register or macro clock pins are on no clock, first [lindex $unclocked 0]"
}
if {[dict size $register_pins] == 0} {
  fail "no register on any clock"
}

# CLOCK TREES
# The tree is taken to exist when a buffer drives part of the clock network between the port and the registers.
# Each sink is assigned to the first clock gate on its way down from the port.
set tree_nets {}
foreach name [dict keys $register_pins] {
  set sources [get_property [get_clocks $name] sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] sources, the tree walk needs exactly one port"
  }
  set source [get_full_name [lindex $sources 0]]
  set port [$block findBTerm $source]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $source for clock $name in $database"
  }
  dict set source_of $name $source
  set buffers 0
  set gates 0
  set queue [list [$port getNet] ""]
  while {[llength $queue]} {
    set queue [lassign $queue net gate]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      set below $gate
      if {[string match ICG* $master]} {
        incr gates
        if {$gate eq ""} {
          set below [$instance getName]
        }
      } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
        set output [$instance findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr buffers
        }
      } else {
        dict set group_of $name [$instance getName] $gate
        continue
      }
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $below
        }
      }
    }
  }
  dict set gates_of $name $gates
  dict set buffers_of $name $buffers
  if {$buffers == 0} {
    if {!$pre_tree} {
      fail "no clock tree for $name in $database: $source reaches its $gates gates and the registers through no\
        buffer (run after clock tree synthesis, or set SKEW_PRE_TREE=1 for pre-tree arrivals)"
    }
    puts "note: no clock tree for $name, so the arrivals are those of the untreed nets with placement parasitics"
  }
  set missed {}
  foreach instance [dict keys [dict get $register_pins $name]] {
    if {![dict exists $group_of $name $instance]} {
      lappend missed $instance
    }
  }
  if {[llength $missed]} {
    fail "[llength $missed] registers of $name are reached through cells other than buffers, inverters and clock\
      gates, first [lindex $missed 0]"
  }
}

# PARASITIC ANNOTATION
# Every clock net that drives a load must carry parasitics, because a SPEF that misses the tree leaves its wires at
# zero delay and the skew would look better than it is.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [string trimright [sta::redirect_string_end]] "\n"]
set unannotated {}
set reported {}
set listed {}
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
    dict set reported $section $count
    dict set listed $section 0
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    lappend unannotated $driver
    dict incr listed $section
  } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
    fail "cannot parse the parasitic annotation report at '$line'"
  }
}
foreach section {whole partial} {
  if {![dict exists $reported $section] || [dict get $reported $section] != [dict get $listed $section]} {
    fail "cannot parse the parasitic annotation report, the $section driver count does not match its list"
  }
}
set tree_drivers {}
foreach net $tree_nets {
  if {[llength [$net getITerms]] < 2 && [$net getBTerms] eq ""} {
    continue
  }
  foreach port [$net getBTerms] {
    dict set tree_drivers [$port getName] 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_drivers [get_full_name [get_pins [$iterm getName]]] 1
    }
  }
}
set bare {}
foreach driver $unannotated {
  if {[dict exists $tree_drivers $driver]} {
    lappend bare $driver
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock tree drivers have no parasitics, first [lindex $bare 0]"
}

# ARRIVALS
sta::find_timing
set arrival_of {}
set start_arrival_of {}
set macro_arrival_of {}
foreach name [dict keys $register_pins] {
  set source [dict get $source_of $name]
  set unclocked {}
  dict for {instance pin} [dict get $register_pins $name] {
    set arrival [rise_arrival $pin $source]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set arrival_of $name $instance $arrival
    dict set start_arrival_of $name [get_full_name $pin] $arrival
  }
  if {[dict exists $macro_pins $name]} {
    dict for {instance pin} [dict get $macro_pins $name] {
      set arrival [rise_arrival $pin $source]
      if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict set macro_arrival_of $name $instance $arrival
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins see no rising edge of $name, first [lindex $unclocked 0]"
  }
}

# SKEW
set verdict PASS
foreach name [dict keys $register_pins] {
  set arrivals [dict get $arrival_of $name]
  set earliest ""
  set latest ""
  dict for {instance arrival} $arrivals {
    if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} {
      set earliest $instance
    }
    if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
      set latest $instance
    }
  }
  set pins [dict get $register_pins $name]
  set earliest_ps [dict get $arrivals $earliest]
  set latest_ps [dict get $arrivals $latest]
  set skew_ps [expr {$latest_ps - $earliest_ps}]
  set result [expr {$skew_ps <= $limit_ps ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "clock_skew: %s at %s, %d registers, %d gates, %d tree buffers" $name $corner [dict size $pins] \
    [dict get $gates_of $name] [dict get $buffers_of $name]]
  puts [format "clock_skew: %s earliest %.1f ps at %s" $name $earliest_ps [get_full_name [dict get $pins $earliest]]]
  puts [format "clock_skew: %s latest %.1f ps at %s" $name $latest_ps [get_full_name [dict get $pins $latest]]]
  puts [format "clock_skew: %s skew %.1f ps over registers, limit %.0f ps: %s" $name $skew_ps $limit_ps $result]
}

# GROUP LATENCY
puts ""
puts [format "%-10s %-32s %9s %9s %9s %9s" clock "root gate" registers "mean ps" "min ps" "max ps"]
foreach name [dict keys $register_pins] {
  set times {}
  dict for {instance arrival} [dict get $arrival_of $name] {
    set gate [dict get $group_of $name $instance]
    dict lappend times [expr {$gate eq "" ? "(ungated)" : $gate}] $arrival
  }
  foreach gate [lsort [dict keys $times]] {
    set values [dict get $times $gate]
    puts [format "%-10s %-32s %9d %9.1f %9.1f %9.1f" $name [string map {\\ ""} $gate] [llength $values] \
      [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# MACRO CLOCKS
# A macro's lead is the mean arrival of the registers one stage back on its inputs, less its own arrival, so a
# positive lead means the macro is clocked earlier.
lassign $lead_window_ps lead_low_ps lead_high_ps
if {[dict size $macro_pins]} {
  puts ""
  puts [format "%-48s %-10s %10s %9s %13s %8s %7s" macro clock "arrival ps" registers "register ps" "lead ps" window]
}
set leads {}
set outside 0
foreach name [dict keys $macro_pins] {
  dict for {instance pin} [dict get $macro_pins $name] {
    set inputs {}
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {[get_full_name $input] ne [get_full_name $pin]} {
        lappend inputs $input
      }
    }
    set times {}
    if {[llength $inputs]} {
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[dict exists $start_arrival_of $name [get_full_name $start]]} {
          lappend times [dict get $start_arrival_of $name [get_full_name $start]]
        }
      }
    }
    if {[llength $times] == 0} {
      fail "macro [get_full_name [$pin instance]] has no input register on $name, so its lead cannot be measured"
    }
    set arrival [dict get $macro_arrival_of $name $instance]
    set lead [expr {[mean $times] - $arrival}]
    lappend leads $lead
    if {$lead < $lead_low_ps || $lead > $lead_high_ps} {
      set result FAIL
      incr outside
    } else {
      set result PASS
    }
    puts [format "%-48s %-10s %10.1f %9d %13.1f %+8.1f %7s" [get_full_name [$pin instance]] $name $arrival \
      [llength $times] [mean $times] $lead $result]
  }
}
puts ""
if {[llength $leads]} {
  set result [expr {$outside ? "FAIL" : "PASS"}]
  if {$outside} {
    set verdict FAIL
  }
  puts [format "clock_skew: %d macro clock pins at %s lead their input registers by %.1f to %.1f ps, window\
    %.0f to %.0f ps, %d outside: %s" [llength $leads] $corner [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads] $lead_low_ps $lead_high_ps $outside $result]
}

# ALL SINKS
# Each macro is moved later by the planned lead, so that a macro on plan lines up with its registers.
foreach name [dict keys $macro_arrival_of] {
  set sinks {}
  dict for {instance arrival} [dict get $arrival_of $name] {
    lappend sinks $arrival [get_full_name [dict get $register_pins $name $instance]]
  }
  dict for {instance arrival} [dict get $macro_arrival_of $name] {
    lappend sinks [expr {$arrival + $planned_lead_ps}] [get_full_name [dict get $macro_pins $name $instance]]
  }
  set sorted [lsort -real -stride 2 -index 0 $sinks]
  lassign [lrange $sorted 0 1] earliest_ps earliest
  lassign [lrange $sorted end-1 end] latest_ps latest
  puts [format "clock_skew: %s skew %.1f ps over %d sinks with macros %.0f ps later, from %s to %s (not judged)" \
    $name [expr {$latest_ps - $earliest_ps}] [expr {[llength $sinks] / 2}] $planned_lead_ps $earliest $latest]
}
puts "clock_skew: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
