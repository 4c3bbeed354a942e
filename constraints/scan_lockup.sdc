# SCAN LOCKUP
# The lockup latch hands chain 0 from the clk_reg flops to the clk_core flops. In func the clocks are asynchronous and
# the path carries no data, so it is bounded like the register port crossings, with no hold check.
set lockup [get_cells scan_lockup]
set_max_delay $core_period -ignore_clock_latency -from $lockup -to [get_clocks clk_core]
set_false_path -hold -from $lockup -to [get_clocks clk_core]
