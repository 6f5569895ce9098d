# Revision B with release 1.4's metal fill, the kit's density rules on the filled GDS
include = ["signoff/illiniza_b.limits.toml", "signoff/illiniza_b.sources.toml", "signoff/illiniza_b_refill.design.toml"]

[decks]
density = true
# The main configuration runs the kit's extra rules on the same GDS, so this one checks density alone
extra_rules = false
