include = ["signoff/cumbres_cmp_s125_block.toml", "signoff/cumbres_cmp_s125_faults.toml"]

# DECKS
# Over 10,000 cells a release runs the main rules only, as for the base; the extra rules run once on
# a closed layout with --only drc and a folder of their own.
[decks]
extra_rules = false

# POWER
# Sign-off's power of the sustained workload's window at typical, at most 58 mW for each engine from
# release 3.1 on (release 3.0 drew 63.88 mW).
[[goal]]
figure = "power_mw"
max = 58.0
