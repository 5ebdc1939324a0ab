include = ["signoff/cumbres_cmp_w256_block.toml"]

# DECKS
# The kit's extra rules too, run once on the closed layout with --only drc.
[decks]
extra_rules = true
