set core_period 10000
set reg_period 10000
source constraints/clocks.sdc

# Scan shift: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
set cluster_budget 4500
set decision_budget 4500
set register_budget 4500
set scan_core_budget 4500
set scan_reg_budget 4500

source /opt/signoff/sdc.tcl
source constraints/cluster_port.sdc
source constraints/decision_port.sdc
source constraints/register_port.sdc
source constraints/scan.sdc
