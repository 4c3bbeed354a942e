# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so it takes twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# RESETS
# Both resets are asynchronous and enter through two-flop synchronizers of their own clock. Each is bounded by one core
# period, with no hold check.
set core_reset_sync [get_cells u_core_reset_sync.u_sync.meta_q*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync
set reg_reset_sync [get_cells u_reg_reset_sync.u_sync.meta_q*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_reset_sync
set_false_path -hold -from [get_ports rst_reg_n] -to $reg_reset_sync
