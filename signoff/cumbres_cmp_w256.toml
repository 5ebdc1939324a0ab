include = ["signoff/cumbres_cmp_w256_block.toml", "signoff/cumbres_cmp_w256_faults.toml"]

# DECKS
# Over 10,000 cells a release runs the main rules only, as for the base.
[decks]
extra_rules = false
