# The same block with the kit's extra DRC rules, run once on the release layout outside CI
name = "rdo"
include = ["signoff/rdo.limits.toml", "signoff/rdo_common.toml"]

# The kit's maximal deck runs on one core, and on release 1.3's layout it had not finished after the
# 180 minutes that the default patience gives
patience = 6

[decks]
extra_rules = true
