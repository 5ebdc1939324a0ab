include = ["signoff/cumbres_cmp_faults.toml"]

# LARGEST ACCEPTED DISTANCE
# The match bench plants head hits at 2,042 and 2,043 across the history wrap.
[[fault]]
name = "distance_bound_plus_one"
patch = "tb/mutants/distance_bound_plus_one.patch"
command = "make -s -f tools/unit.mk unit-cmp_match_bound_tb DESIGN=cumbres_cmp_s125"
says = "candidate at distance 2043 accepted"

# MUTANT SURVIVORS OF THE GRADE'S DRAW
# Lane-0 head candidates dropped whenever the accepted window does not wrap, which costs only
# compression.
[[fault]]
name = "match_take0_lost"
patch = "tb/mutants/match_take0_lost.patch"
command = "make -s -f tools/unit.mk unit-cmp_match_bound_tb DESIGN=cumbres_cmp_s125"
says = "no wrap: string not taken"

# The tail's thermometer decode stuck at level 7, which leaves an expiry above slot 64 unmarked.
[[fault]]
name = "thermo_level7_stuck"
patch = "tb/mutants/thermo_level7_stuck.patch"
command = "make -s -f tools/unit.mk unit-cmp_window_tail_tb DESIGN=cumbres_cmp_s125"
says = "no batch missing after the expiry"

# A counter that saturates below FFFF_FFFF (sign-off's surviving mutant 20 at release 3.1, in the
# timeout counter), which the locked testbench never drives to its limit.
[[fault]]
name = "counter_saturation_bit8"
patch = "tb/mutants/counter_saturation_bit8.patch"
command = "make -s -f tools/unit.mk unit-cmp_counters_saturation_tb DESIGN=cumbres_cmp_s125"
says = "counter 5 holds"
