include = ["signoff/cumbres_cmp_p125_block.toml"]

# DECKS
# The kit's extra rules too, run once on a closed layout with --only drc.
[decks]
extra_rules = true
