set core_period 943
set reg_period 10000
source constraints/clocks.sdc

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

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
source constraints/scan_lockup.sdc
