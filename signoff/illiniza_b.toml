# Revision B: the whole sign-off
include = ["signoff/illiniza_b.limits.toml", "signoff/illiniza_b.sources.toml", "signoff/illiniza_b.design.toml"]

# Memories at their accesses over the whole workload run
# The power check counts a memory's clock energy at the separate probabilities of A_MEN and A_REN or A_WEN,
# which is less than half of its accesses, so each value adds the rest: the access power less the check's own
# figure for that memory in run R2. The access power takes the reads and writes that make idle-window counts
# in the testbench's workload run (signoff/memory_accesses.tsv), at the kit's Liberty energies of the
# corner that the power check uses, typ_1p20V_25C. scripts/memory_power.py holds each run's sum to the
# accesses and prints new values when the layout changes.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.1592
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.9399
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.0947
