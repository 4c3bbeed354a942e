# pi0_rejector_4lane: limits from the specification for the four-lane derivative
# Four hypothesis lanes and six slots, 17 template and FIFO macros, the function of the revision with both ECOs.
kind = "block"
kit = "asap7"
cells = 100000                     # about 77,000 planned at four lanes; twice the specification's 50,000 at its planned four lanes

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power.macro_mw]
fakeram_256x64 = 1.2               # every macro counted as read in every cycle

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# CLUSTER PORT
[[timing.port]]
name = ["clu_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# DECISION PORT
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# REGISTER PORT
[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# SCAN PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
# Four lanes, six hypothesis slots: one cluster every 6 cycles (four clusters per 25 ns crossing),
# and at most 25 cycles from the cluster port register to the decision port register.
[[goal]]
figure = "bench_cycles_per_cluster"
max = 6.0

[[goal]]
figure = "bench_latency_cycles"
max = 25.0

# OUTLINE
# Fixed at the derivative's RTL freeze: a 221.40 um square die around a 219.24 um core, 46% starting utilization
# counted from the cell area at synthesis plus the 17 macros.
[[goal]]
figure = "die_area_um2"
min = 49017.0
max = 49018.0
