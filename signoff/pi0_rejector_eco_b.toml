include = ["signoff/pi0_rejector.limits.toml", "signoff/pi0_rejector.common.toml", "signoff/pi0_rejector.results.toml", "signoff/pi0_rejector.sources.toml"]
name = "pi0_rejector-eco_b"

# The run is made from the checkout's root. The revision's description names the RTL, testbench and vectors of its
# patched sources copy (scripts/revision_design.py), and its results and start are given with -D results and -D start.
design = "$sources/revision.json"

[vars]
sources = "build/flow/sources/eco_b"
start = "build/flow/results/asap7/pi0_rejector/base"

# POWER
# The bench names each run by its plusargs, and the revision's runs carry +cases.
[power]
workload = "test=workload,cases="
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# FROZEN
# Signals and clocks stop at M7, so V7 and the layers above it carry only the power grid.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_fifo.high_water*"]
reason = "the sticky high-water flag is a new flop of ECO B, and so a new sink on a leaf of the always-enabled core clock"
