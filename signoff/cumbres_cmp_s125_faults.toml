include = ["signoff/cumbres_cmp_faults.toml"]

# LARGEST ACCEPTED DISTANCE
# The match bench plants head hits at 2,042 and 2,043 across the history wrap.
[[fault]]
name = "distance_bound_plus_one"
patch = "tb/mutants/distance_bound_plus_one.patch"
command = "make -s -f tools/unit.mk unit-cmp_match_bound_tb DESIGN=cumbres_cmp_s125"
says = "candidate at distance 2043 accepted"
