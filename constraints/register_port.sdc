# REGISTER PORT
set launch [at_mean_arrival clk_reg]
set register_inputs [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay -max $register_budget {*}$launch $register_inputs
set_input_delay -min 0 {*}$launch $register_inputs
set_output_delay -max $register_budget {*}$launch $register_outputs
set_output_delay -min 0 {*}$launch $register_outputs

# CROSSINGS
# clk_core and clk_reg are asynchronous. Each crossing below is bounded by one core period from launch to capture,
# clock latency aside, and has no hold check.

# The core copies the holding registers in the cycle it first sees the synchronized request, which rose at least two
# core cycles after they were loaded and stays high until they may change.
set request_fields [get_cells u_reg_port.hold_*]
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks clk_core]
set_false_path -hold -from $request_fields -to [get_clocks clk_core]

# Request level into the core synchronizer. The reg side's reset pin and its synchronizer's output gate it, so that
# a request_q that has not yet been reset never reaches the core.
set request_level [get_cells {u_reg_port.request_q* u_reg_reset_sync.u_sync.data_out*}]
set request_sync [get_cells u_reg_port.u_req_sync.meta_q*]
set_max_delay $core_period -ignore_clock_latency -from $request_level -to $request_sync
set_false_path -hold -from $request_level -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n] -to $request_sync
set_false_path -hold -from [get_ports rst_reg_n] -to $request_sync

# The reg side copies the read data holding register once it sees the synchronized acknowledge.
set read_data [get_cells u_reg_port.read_hold_q*]
set_max_delay $core_period -ignore_clock_latency -from $read_data -to [get_clocks clk_reg]
set_false_path -hold -from $read_data -to [get_clocks clk_reg]

# Acknowledge level into the reg-side synchronizer.
set acknowledge_level [get_cells u_reg_port.acknowledge_q*]
set acknowledge_sync [get_cells u_reg_port.u_ack_sync.meta_q*]
set_max_delay $core_period -ignore_clock_latency -from $acknowledge_level -to $acknowledge_sync
set_false_path -hold -from $acknowledge_level -to $acknowledge_sync
