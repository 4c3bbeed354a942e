# FINAL TIMING
# Both corners on the extracted parasitics of the final layout, with the flow's constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/eco_timing.rpt w]
foreach corner $::env(CORNERS) {
  set line [format "%-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  puts $report $line
  utl::info FLW 981 $line
}
set line "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
puts $report $line
utl::info FLW 982 $line
close $report
