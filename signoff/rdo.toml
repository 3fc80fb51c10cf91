include = ["signoff/rdo.limits.toml", "signoff/rdo_common.toml"]

# The IHP extra rules run at a release; over 10,000 cells a release leaves them out as well
[decks]
extra_rules = false
