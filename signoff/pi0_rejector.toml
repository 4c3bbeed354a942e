include = ["signoff/pi0_rejector.limits.toml", "signoff/pi0_rejector.common.toml", "signoff/pi0_rejector.results.toml", "signoff/pi0_rejector.sources.toml"]
design = "design.json"

# POWER
# Full-load power is taken over the workload run's steady stretch, one cluster every 8 cycles.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
