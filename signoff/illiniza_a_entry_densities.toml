# Revision A of release 1.5, the kit's density rules on the filled GDS
include = ["signoff/illiniza_a.limits.toml", "signoff/illiniza_a.sources.toml", "signoff/illiniza_a_entry.design.toml"]

[decks]
density = true
# The main configuration runs the kit's extra rules on the same GDS, so this one checks density alone
extra_rules = false
