include = ["signoff/cumbres_cmp_p125_block.toml", "signoff/cumbres_cmp_s125_faults.toml"]

# DECKS
# Over 10,000 cells a release runs the main rules only; the extra rules run once on a closed layout
# with --only drc and a folder of their own.
[decks]
extra_rules = false
