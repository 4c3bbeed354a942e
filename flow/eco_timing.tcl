source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# MARGINS
# Setup and hold in ps, slew in percent of the Liberty limit. The nets that the repair changes are timed on placement
# estimates until they are routed, and those gave a half to a fifth of the extracted wire capacitance here. The repair
# therefore aims 10 ps past setup (about 1% of the core period) and 5 ps past hold. Slew is repaired only where the
# extracted wires break the limit, because a margin there would rebuild nets that sign-off passes.
foreach {name value} {ECO_SETUP_MARGIN 10 ECO_HOLD_MARGIN 5 ECO_SLEW_MARGIN 0} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}

proc report_eco_timing {stage} {
  foreach corner {slow fast} {
    utl::info FLW 951 [format "%-8s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage \
      $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::info FLW 952 [format "%-8s %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# PARASITICS
# The placement estimate makes the repair estimate again each net that it changes, and the extracted wires then
# replace it on every net, at both corners. An estimate made before the fill is removed or before global_route
# -start_incremental stops the repair with EST-0104.
log_cmd remove_fillers
log_cmd global_route -start_incremental
estimate_parasitics -placement
log_cmd read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
log_cmd read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
report_eco_timing before

# CONNECTIONS BEFORE REPAIR
set connections {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set connections [$inst getName] [list [[$inst getMaster] getName] $nets]
}

# REPAIR
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# CHANGED CELLS AND NETS
# A net is rerouted when it reaches a new or resized cell, or when any of its pins moved to another net. Every other
# placed cell is locked, so that the legalizer moves only the new and resized ones.
set added 0
set hold_cells 0
set resized 0
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {![dict exists $connections $name]} {
    incr added
    if {[string match hold* $name]} {
      incr hold_cells
    }
    foreach net $nets {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $connections $name] old_master old_nets
  dict unset connections $name
  if {$master ne $old_master} {
    incr resized
    foreach net [concat $nets $old_nets] {
      dict set touched $net 1
    }
    continue
  }
  foreach net $nets old_net $old_nets {
    if {$net ne $old_net} {
      dict set touched $net 1
      dict set touched $old_net 1
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [dict size $connections]
dict for {name entry} $connections {
  foreach net [lindex $entry 1] {
    dict set touched $net 1
  }
}

# NOTHING TO REPAIR
# The routed base then stands as the ECO's result, and the stage copies it unchanged.
if {$added + $resized + $removed == 0 && [dict size $touched] == 0} {
  utl::info FLW 960 "no cell added, resized or rewired, the routed base is the result"
  set marker [open $::env(RESULTS_DIR)/eco_unchanged w]
  puts $marker "no change"
  close $marker
  exit 0
}

# LEGALIZATION
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_eco_timing repaired

# WIRES
set reroute {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set reroute $name 1
}
# A pin without access point stops the router (DRT-1231), on a net that the ECO did not touch. The route stage then
# lists the nets in ECO_RELEASE_FILE and make runs the ECO again, and they lose their wires here with the touched nets
# (flow/eco_detailed_route.tcl).
if {[info exists ::env(ECO_RELEASE_FILE)] && [file exists $::env(ECO_RELEASE_FILE)]} {
  set file [open $::env(ECO_RELEASE_FILE)]
  set released [lsort -unique [lsearch -all -inline -not [split [read $file] "\n"] ""]]
  close $file
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 907 "$name, listed to be routed again, is not a net of the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute $name 1
  }
  utl::info FLW 908 "[llength $released] nets of earlier attempts routed again with the touched nets"
}
utl::info FLW 953 "$added cells added, $hold_cells of them hold buffers, $resized resized, $removed removed"
utl::info FLW 954 "[dict size $reroute] nets to route"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING
# The touched nets are routed on this database, where the router keeps every other wire unless a violation needs it
# moved (flow/eco_detailed_route.tcl).
source [file join [file dirname [info script]] eco_detailed_route.tcl]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
eco_detailed_route $route_args [dict keys $reroute]

# CHECKS
# The base route can leave markers of its own, so the limit is the count that it left.
if {![env_var_exists_and_non_empty ECO_ROUTE_MARKERS]} {
  set ::env(ECO_ROUTE_MARKERS) 0
}
if {![design_is_routed]} {
  utl::error FLW 957 "nets are left unrouted after the timing ECO"
}
# The count is the report of the router's run, which covers the whole die.
set markers [eco_route_markers $::eco_route_last_report]
utl::info FLW 958 "$markers routing markers after the timing ECO, $::env(ECO_ROUTE_MARKERS) allowed"
if {$markers > $::env(ECO_ROUTE_MARKERS)} {
  utl::error FLW 959 "the timing ECO left $markers routing markers, more than the $::env(ECO_ROUTE_MARKERS) of the base"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER THE ECO
# Extraction comes after the database is written, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/6_eco.spef
log_cmd read_spef -corner slow $::env(OBJECTS_DIR)/6_eco.spef
log_cmd read_spef -corner fast $::env(OBJECTS_DIR)/6_eco.spef
report_eco_timing after
