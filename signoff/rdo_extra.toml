# The same block with the kit's extra DRC rules, run once on the release layout outside CI
name = "rdo"
include = ["signoff/rdo.limits.toml", "signoff/rdo_common.toml"]

[decks]
extra_rules = true
