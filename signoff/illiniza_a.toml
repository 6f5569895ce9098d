# Revision A: the whole sign-off
include = ["signoff/illiniza_a.limits.toml", "signoff/illiniza_a.sources.toml", "signoff/illiniza_a.design.toml"]

# Workload power with the units' clock gates, over the whole workload run
[[goal]]
figure = "power_mw"
max = 20.0
