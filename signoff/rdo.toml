include = ["signoff/rdo.limits.toml", "signoff/rdo_common.toml"]

# The IHP extra rules run at a release; over 10,000 cells a release leaves them out as well
[decks]
extra_rules = false

# Sustained ingest of the other fifteen buses with one bus disabled, 15 x 500 hits per 1,000 cycles
[[goal]]
figure = "bench_one_disabled_hits_per_kcycle"
min = 7500

# Release 1.4's bounds on size and power: placed standard cells as sign-off counts them, and the sustained
# window's peak power, all of it and the clock network's
[[goal]]
figure = "placed_cells"
max = 96000

[[goal]]
figure = "power_mw"
max = 200

[[goal]]
figure = "clock_power_mw"
max = 41
