# DECISION PORT
set launch [at_mean_arrival clk_core]
set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay -max $decision_budget {*}$launch [get_ports dec_ready]
set_input_delay -min 0 {*}$launch [get_ports dec_ready]
set_output_delay -max $decision_budget {*}$launch $decision_outputs
set_output_delay -min 0 {*}$launch $decision_outputs
