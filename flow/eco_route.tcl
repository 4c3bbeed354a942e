# ROUTING
# The touched nets have no wires left. They are routed alone along their new guides, and every other wire, the clock
# tree's included, stays exactly as it was (flow/eco_hold_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
source [file join [file dirname [info script]] eco_hold_route.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

proc route_arguments {report} {
  set arguments [list -output_drc $report -verbose 1]
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $arguments
}
set reports [list $::env(REPORTS_DIR)/eco_route_drc.rpt]
eco_hold_route [route_arguments [lindex $reports end]]

# Rerouted nets can break the antenna rules again. The diodes of a round are placed with global routing open, so
# that the nets that they join get new guides, and those nets alone are routed again.
source $::env(FASTROUTE_TCL)
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  log_cmd global_route -start_incremental
  repair_antennas
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set diode_nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $diode_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental
  utl::info FLW 988 "antenna round $round: [dict size $diode_nets] nets with new diodes"
  if {[dict size $diode_nets] == 0} {
    break
  }
  lappend reports $::env(REPORTS_DIR)/eco_route_drc_antenna$round.rpt
  eco_hold_route [route_arguments [lindex $reports end]] [dict keys $diode_nets]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
utl::info FLW 985 "routing done after [expr {[clock seconds] - $started}] s"

# FINISH
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 980 "the patched design has unrouted nets"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# MARKERS
# The database is written either way, so that a failed route can be looked at. ECO_ROUTE_MARKERS is the start's own
# count, none by default. The count is the last whole-die check of the held router (flow/eco_hold_route.tcl, check
# rounds), which ran after the last wires were routed.
set file [open $::eco_hold_last_check]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set allowed [expr {[env_var_exists_and_non_empty ECO_ROUTE_MARKERS] ? $::env(ECO_ROUTE_MARKERS) : 0}]
if {$markers > $allowed} {
  utl::error FLW 986 "$markers routing markers left in $::eco_hold_last_check, against $allowed at the start"
}
utl::info FLW 987 "$markers routing markers left"
