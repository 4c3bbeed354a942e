# SCAN ORDER
# Where SCAN_HOLD_MARGIN is set (the four-lane derivative), the chains are stitched again by clock leaf.
set scan_hold_split [expr {[info exists ::env(SCAN_HOLD_MARGIN)] && $::env(SCAN_HOLD_MARGIN) ne ""}]
if {$scan_hold_split} {
  source flow/scan_leaf_order.tcl
}

# MACRO CLOCKS
# Each macro clock pin (25 fF) gets a buffer of its own beside it, on the output of the copy of its group's root
# gate. The copy alone drove three to five of them at 340 to 600 ps of slew.
global cts_macro_clocks
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {macro_net pins} $cts_macro_clocks {
  foreach clock_pin $pins {
    set macro [$clock_pin getInst]
    set name [$macro getName]
    set buffer [odb::dbInst_create $block $macro_buffer "${name}_clkbuf"]
    set pin_net [odb::dbNet_create $block "${name}_clk"]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $macro_net
    [$buffer findITerm Y] connect $pin_net
    $clock_pin connect $pin_net
    set box [$clock_pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 934 "[llength $pins] macro clock pins reattached on [$macro_net getName] through a buffer each"
}
detailed_placement

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which exists only now. The constraints read at load time are
# cleared first, because OpenSTA can neither replace nor unset an input delay that has a reference pin.
sta::clear_sta
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
set hold_before [llength [get_cells -quiet hold*]]
if {$scan_hold_split} {
  # Scan hops inside one clock gate are repaired to SCAN_HOLD_MARGIN in a pass of their own, and every other hold
  # endpoint is brought back to HOLD_SLACK_MARGIN after it, because the hops' buffers unload QN pins that feed logic.
  set scan_hops [gate_scan_hops $block]
  set_false_path -hold -to $scan_hops
  repair_timing_helper
  unset_path_exceptions -hold -to $scan_hops
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
  repair_hold_without_hops $scan_hops
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
utl::info FLW 935 "[expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers inserted after the tree"

# REPORTS
set stage_name 4_cts
source flow/stage_reports.tcl
