# SCAN PORTS
# Chain 0 starts on the clk_reg flops and joins clk_core through a lockup latch. The other chains are clk_core only.
set core_launch [at_mean_arrival clk_core]
set reg_launch [at_mean_arrival clk_reg]
set core_scan_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay -max $scan_core_budget {*}$core_launch $core_scan_inputs
set_input_delay -min 0 {*}$core_launch $core_scan_inputs
set_input_delay -max $scan_reg_budget {*}$reg_launch [get_ports {scan_in[0]}]
set_input_delay -min 0 {*}$reg_launch [get_ports {scan_in[0]}]
set_output_delay -max $scan_core_budget {*}$core_launch [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core_launch [get_ports {scan_out[*]}]
