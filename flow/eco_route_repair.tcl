# CHECK ROUND
# The signal nets at new markers against clock wires are routed again from the start
# (scripts/eco_clock_check.py lists them). The clock nets at those markers are left free, so that the router reads
# their wires in full, and every other clock wire is held (flow/eco_detailed_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_detailed_route.tcl]
set block [ord::get_db_block]

set signal_nets {}
set clock_nets {}
set file [open $::env(ECO_REPAIR_NETS)]
foreach line [split [string trim [read $file]] "\n"] {
  # names keep their escapes, so the line is not read as a list
  if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
    set kind ""
  }
  switch $kind {
    signal { lappend signal_nets $name }
    clock { lappend clock_nets $name }
    default { utl::error FLW 993 "line not read in $::env(ECO_REPAIR_NETS): $line" }
  }
}
close $file
if {[llength $signal_nets] == 0} {
  utl::error FLW 994 "no signal net to route again in $::env(ECO_REPAIR_NETS)"
}
foreach name $signal_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 995 "$name is not a routed net of the block"
  }
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 996 "[llength $signal_nets] signal nets routed again, clock nets left free: [join $clock_nets {, }]"

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$::env(ECO_REPAIR_ROUND).rpt -verbose 1]
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
eco_detailed_route_held $arguments $signal_nets $clock_nets
if {![design_is_routed]} {
  utl::error FLW 980 "the patched design has unrouted nets"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb

