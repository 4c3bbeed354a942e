# MACRO CLOCKS
# The gated clock net now drives the root of the group's subtree. A gate's ICGx2 cannot also drive 25 fF a macro
# over the wire to the macro row (820 ps of slew at SS), so each group's macros hang on a clock buffer of their own.
# The buffer stands beside the gate and drives the long wire itself. A buffer out at the macros left that wire on
# the gate and made the whole lane 60 ps late.
global cts_macro_clocks
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_pins {}
foreach {clock_pin net} $cts_macro_clocks {
  dict lappend macro_pins $net $clock_pin
}
dict for {net pins} $macro_pins {
  set name [string map {. _ [ _ ] _ \\ ""} [$net getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set macro_net [odb::dbNet_create $block clk_macro_$name]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  foreach clock_pin $pins {
    $clock_pin connect $macro_net
  }
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 934 "[llength $pins] macro clock pins on [$net getName] reattached through [$buffer getName]"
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
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
utl::info FLW 935 "[expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers inserted after the tree"

# REPORTS
set stage_name 4_cts
source flow/stage_reports.tcl
