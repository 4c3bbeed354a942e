# CLUSTER PORT
set launch [at_mean_arrival clk_core]
set cluster_inputs [get_ports {clu_valid clu_data[*]}]
set_input_delay -max $cluster_budget {*}$launch $cluster_inputs
set_input_delay -min 0 {*}$launch $cluster_inputs
set_output_delay -max $cluster_budget {*}$launch [get_ports clu_ready]
set_output_delay -min 0 {*}$launch [get_ports clu_ready]
