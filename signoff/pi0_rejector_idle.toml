# Power of the final netlist over the idle run's window, for the idle power target. Only the power check is run
# from this file.
include = ["signoff/pi0_rejector.limits.toml", "signoff/pi0_rejector.common.toml", "signoff/pi0_rejector.results.toml", "signoff/pi0_rejector.sources.toml"]
name = "pi0_rejector-idle"
design = "design.json"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
