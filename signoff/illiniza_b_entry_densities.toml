# Revision B of release 1.5, the kit's density rules on the filled GDS
include = ["signoff/illiniza_b.limits.toml", "signoff/illiniza_b.sources.toml", "signoff/illiniza_b_entry.design.toml"]

[decks]
density = true
# The main configuration runs the kit's extra rules on the same GDS, so this one checks density alone
extra_rules = false
