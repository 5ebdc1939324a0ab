include = ["signoff/cumbres_cmp_block.toml", "signoff/cumbres_cmp_faults.toml"]

# DECKS
# Over 10,000 cells a release runs the main rules only; working runs do the same.
[decks]
extra_rules = false
