# Revision B: the whole sign-off
include = ["signoff/illiniza_b.limits.toml", "signoff/illiniza_b.sources.toml", "signoff/illiniza_b.design.toml"]

# Workload power with the units' clock gates, over the whole workload run
[[goal]]
figure = "power_mw"
max = 20.0
