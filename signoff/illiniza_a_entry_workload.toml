# Revision A of release 1.5, power over the whole workload run against the workload target
include = ["signoff/illiniza_a.limits.toml", "signoff/illiniza_a.sources.toml", "signoff/illiniza_a_entry.design.toml"]

# Memories at their accesses, as in the whole sign-off of this layout
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.1589
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.9396
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.0947

# Workload power with the units' clock gates and the memories at their accesses
[[goal]]
figure = "power_mw"
max = 20.0
