# The stage's own repair brings every hold endpoint but the scan hops inside one clock gate to HOLD_SLACK_MARGIN.
# flow/grt_scan_hold.tcl takes the exception off again and repairs the hops to SCAN_HOLD_MARGIN.
source flow/scan_hops.tcl
set ::scan_hops [gate_scan_hops [ord::get_db_block]]
set_false_path -hold -to $::scan_hops
utl::info FLW 905 "[llength $::scan_hops] scan hops inside a clock gate held out of the stage's hold repair"
