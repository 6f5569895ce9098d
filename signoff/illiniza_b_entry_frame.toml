# Revision B of release 1.5, power over the four frames of the workload run
include = ["signoff/illiniza_b.limits.toml", "signoff/illiniza_b.sources.toml", "signoff/illiniza_b_entry.design.toml"]

# Clock edges 9401 to 13756, from the edge that takes the first frame_start to the edge that takes the
# last result word, each end at the bench's sample point 0.85 ns before an edge.
[power]
from_ns = 79903.4
to_ns = 116929.4

# Memories at their accesses over the frames, derived as in signoff/illiniza_b.toml
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.9951
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 1.6315
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.1381
