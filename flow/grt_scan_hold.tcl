# SCAN HOLD
# The guides are written again, because the stage wrote them before this hook.
unset_path_exceptions -hold -to $::scan_hops
set hold_before [llength [get_cells -quiet hold*]]
global_route -start_incremental
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
repair_hold_without_hops $::scan_hops
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
utl::info FLW 906 "[expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers inserted after the stage's repair"

# REPORTS
source flow/grt_reports.tcl
