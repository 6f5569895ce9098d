# Revision A of release 1.5, power over an idle stretch of the workload run
include = ["signoff/illiniza_a.limits.toml", "signoff/illiniza_a.sources.toml", "signoff/illiniza_a_entry.design.toml"]

# Clock edges 9154 to 9336, each end at the bench's sample point 0.85 ns before an edge.
# The core is idle there: the boot load's last beat was taken at edge 9146 and written by edge 9149,
# frame_done is high, no record is open, no frame runs, and no weight beat, feature word, frame_start or
# result word is offered, so the clk domain runs with constant inputs. The ring shifts the next
# configuration in on ring_clk meanwhile. The window closes four edges before the core sees ring_update
# (edge 9340), ahead of the configuration handshake and the first frame_start (edge 9401).
[power]
from_ns = 77803.9
to_ns = 79359.4

# Idle power with the units' clock gates
[[goal]]
figure = "power_mw"
max = 2.0
