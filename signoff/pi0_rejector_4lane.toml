include = ["signoff/pi0_rejector_4lane.limits.toml", "signoff/pi0_rejector.common.toml", "signoff/pi0_rejector_4lane.sources.toml"]
design = "design_4lane.json"

# The derivative's RTL and testbench are the delivered revision's, in the sources copy that make sources-4lane writes
# from the checkout and the two ECO patches. Its results are given with -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/pi0_rejector_4lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# POWER
# Full-load power is taken over the workload run's steady stretch, one cluster every 6 cycles. The bench names each
# run by its plusargs, which carry +cases.
[power]
workload = "test=workload,cases="
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
