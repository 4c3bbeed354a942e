# A name that matches nothing stops the flow while this file is read. Signoff checks the mode files the same way.
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    utl::error STA $id $message
  }
  ::sta::sta_warn_lenient $id $message
}

# Functional budgets with scan_en left free, so that shift paths are repaired too.
set core_period 943
set reg_period 10000
source constraints/clocks.sdc

# PORT BUDGETS
set cluster_budget 380
set decision_budget 470
set register_budget 4500
set scan_core_budget [expr {0.5 * $core_period}]
set scan_reg_budget [expr {0.5 * $reg_period}]

source /opt/signoff/sdc.tcl
source constraints/cluster_port.sdc
source constraints/decision_port.sdc
source constraints/register_port.sdc
source constraints/scan.sdc

# FANOUT
# repair_design builds a buffer tree under every net above this fanout. One FIFO select of 69 loads, repaired on
# placement estimates alone, slewed to 416 ps on extracted wires (run 08).
set_max_fanout 24 [current_design]

# The chains, and with them the lockup latch, are stitched after global placement.
if {[llength [get_cells -quiet scan_lockup]]} {
  source constraints/scan_lockup.sdc
}

# scan_en is held constant in both sign-off modes, so its own paths are never timed there. It is free here only so
# that the shift paths through the scan inputs are timed and repaired as well. Its paths into either clock domain are
# bounded by the shift budget, with no hold check.
set_max_delay 4500 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

rename ::sta::sta_warn {}
rename ::sta::sta_warn_lenient ::sta::sta_warn
