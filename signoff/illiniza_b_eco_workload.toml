# Revision B after the state unit gate ECO, power over the whole workload run against the workload target
include = ["signoff/illiniza_b.toml"]

# Workload power with the units' clock gates and the memories at their accesses
[[goal]]
figure = "power_mw"
max = 20.0
