# ROUTING SECTION OF THE TIMING ECO
# The section runs against a stub router, once for each case below.
set script [open flow/eco_timing.tcl]
set text [read $script]
close $script
set section [string range $text [string first "# DETAILED ROUTING" $text] [expr {[string first "# FILL" $text] - 1}]]
if {$section eq "" || [string first "eco_detailed_route \$route_args" $section] < 0} {
  puts "eco_timing_test: the routing section of flow/eco_timing.tcl was not found"
  exit 1
}

# The section sources the router's procedures, which would replace the stub.
regsub -all -line {^source .*eco_detailed_route\.tcl.*$} $section "" section

set work $::env(ECO_TEST_DIR)
file mkdir $work
set ::env(REPORTS_DIR) $work
set ::env(LOG_DIR) $work
set ::env(OBJECTS_DIR) $work
source $::env(FLOW_HOME)/scripts/util.tcl

# STUB ROUTER
# The report reader is the stage's own; the router is a stub. A failing case raises the router's error. Every call
# that passes writes the case's markers.
source flow/eco_detailed_route.tcl
proc eco_detailed_route {arguments names} {
  global route_calls failure markers routed_names
  incr route_calls
  set routed_names $names
  if {$failure ne ""} {
    utl::error FLW [lindex $failure 0] [lindex $failure 1]
  }
  set ::eco_route_last_report [dict get $arguments -output_drc]
  set report [open $::eco_route_last_report w]
  for {set marker 0} {$marker < $markers} {incr marker} {
    puts $report "violation type: Metal Spacing\n\tsrcs: net:stub\n\tbbox = (0, 0) - (1, 1) on Layer M4"
  }
  close $report
  return $names
}
proc design_is_routed {} {
  return $::routed
}

# CASES
# name, router failure, markers left, markers allowed, routed, expected result
set cases [list \
  router_failure {997 "net_a has no wire after the detailed route"} 0 0 1 FLW-0997 \
  new_markers {} 4 3 1 FLW-0959 \
  start_markers {} 3 3 1 pass \
  unrouted {} 0 0 0 FLW-0957 \
  clean {} 0 0 1 pass]
set misses 0
foreach {name failure markers allowed routed expected} $cases {
  set route_calls 0
  set routed_names {}
  set reroute [dict create net_a 1 net_b 1]
  set ::env(ECO_ROUTE_MARKERS) $allowed
  set result [expr {[catch {eval $section} message] ? $message : "pass"}]
  if {$result ne $expected || $route_calls != 1 || [lsort $routed_names] ne {net_a net_b}} {
    incr misses
  }
  puts [format "%-16s expected %-9s got %-9s router calls %d" $name $expected $result $route_calls]
}
puts "[expr {[llength $cases] / 6}] cases, $misses missed"
if {$misses} {
  exit 1
}
