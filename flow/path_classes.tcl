# PATH CLASSES
# The worst setup path of each class of the plan's timing hazards at SS, in a session with the design, its wires and
# the constraints already loaded. Each class is found by the registers or ports at its ends, so a class with no
# register or no constrained path is reported as such. Paths from scan_en are left out of the register classes.
# The placed report takes setup at SS; a session may set both globals for hold at FF.
if {![info exists ::path_class_delay]} {
  set ::path_class_delay max
  set ::path_class_scene slow
}

proc class_cells {pattern} {
  return [get_cells -quiet -regexp $pattern]
}

proc class_path {report label from to} {
  set arguments [list -path_delay $::path_class_delay -scenes $::path_class_scene -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {$from ne "" && [llength $from] == 0} {
    puts $report [format "%-34s no start point found" $label]
    return
  }
  if {[llength $to] == 0} {
    puts $report [format "%-34s no end point found" $label]
    return
  }
  if {$from ne ""} {
    lappend arguments -from $from
  }
  lappend arguments -to $to
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    puts $report [format "%-34s no constrained path" $label]
    return
  }
  set path_end [lindex $paths 0]
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $report [format "%-34s %9.1f %6d  %s -> %s" $label [get_property $path_end slack] [expr {max($depth - 1, 0)}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc report_path_classes {report} {
  set heading [expr {$::path_class_delay eq "max" ? "setup" : "hold"}]
  set corner [dict get {slow SS fast FF} $::path_class_scene]
  puts $report [format "\n%-34s %9s %6s  %s" "class (worst $heading path at $corner)" slack depth "startpoint -> endpoint"]
  set lanes [lsort -integer -unique [lmap cell [class_cells {g_lane\[[0-9]+\]\.u_lane\..*}] {
    regsub {^g_lane\[([0-9]+)\].*$} [get_full_name $cell] {\1}
  }]]
  set normalizer [class_cells {u_normalizer\..*}]
  foreach lane $lanes {
    class_path $report "window bus to lane $lane" $normalizer \
      [class_cells "g_lane\\\[$lane\\\]\\.u_lane\\.window_q.*"]
  }
  foreach lane $lanes {
    class_path $report "macro read to lane $lane" \
      [class_cells "g_lane\\\[$lane\\\]\\.u_lane\\.g_part\\\[\[0-9\]+\\\]\\.u_ram\\.u_macro"] \
      [class_cells "g_lane\\\[$lane\\\]\\.u_lane\\..*"]
  }
  set registers [all_registers]
  class_path $report "compressor tree" $registers \
    [class_cells {g_lane\[[0-9]+\]\.u_lane\.(product|correlation|square|scale|norm|cluster_sum|residual).*}]
  class_path $report "running minimum" $registers [class_cells {u_min_tree\..*}]
  class_path $report "decision stage" $registers [class_cells {u_decision\..*}]
  class_path $report "high-water flag" $registers [class_cells {u_fifo\.high_water.*}]
  class_path $report "cluster port in" [get_ports clu_*] [all_registers]
  class_path $report "cluster ready out" "" [get_ports clu_ready]
  class_path $report "decision port in" [get_ports dec_ready] [all_registers]
  class_path $report "decision port out" "" [get_ports {dec_valid dec_data*}]
}
