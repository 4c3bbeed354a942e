include = ["signoff/pi0_rejector_4lane.limits.toml", "signoff/pi0_rejector.common.toml", "signoff/pi0_rejector_4lane.sources.toml"]
name = "pi0_rejector_4lane-idle"
design = "design_4lane.json"

[vars]
results = "build/flow/results/asap7/pi0_rejector_4lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# POWER
# Only the power check is run from this file, for the idle power target, over the idle run's window. The bench names
# each run by its plusargs, and the derivative's runs carry +cases.
[power]
workload = "test=idle,cases="
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
