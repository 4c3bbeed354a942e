include = ["signoff/pi0_rejector.limits.toml", "signoff/pi0_rejector.common.toml", "signoff/pi0_rejector.sources.toml"]
name = "pi0_rejector-eco_a"

# The run is made inside the patched sources copy, so the ECO's results and its start, ECO B's results, are given with
# -D results and -D start as absolute folders.
[vars]
start = "build/flow/results/asap7/pi0_rejector/eco_b"

# POWER
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# FROZEN
# ECO A changes the tie rule and adds no flop. Signals and clocks stop at M7, so V7 and the layers above it carry only
# the power grid.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
