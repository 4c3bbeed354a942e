# Power of an ECO revision's final netlist over the idle run's window, for its idle power target. Only the power
# check is run from this file, from the checkout's root with -D sources and -D results.
include = ["signoff/pi0_rejector.limits.toml", "signoff/pi0_rejector.common.toml", "signoff/pi0_rejector.results.toml", "signoff/pi0_rejector.sources.toml"]
name = "pi0_rejector-idle-revision"
design = "$sources/revision.json"

[vars]
sources = "build/flow/sources/eco_a"

# The bench names each run by its plusargs, and the revision's runs carry +cases.
[power]
workload = "test=idle,cases="
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
