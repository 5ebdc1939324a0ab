# WINDOW_FULL_SEEN
[[fault]]
name = "full_seen_regfile_clock"
patch = "signoff/faults/full_seen_regfile_clock.patch"
fails = "bench"

[[fault]]
name = "full_seen_replay_clock"
patch = "signoff/faults/full_seen_replay_clock.patch"
fails = "bench"

[[fault]]
name = "full_seen_clear_wins"
patch = "signoff/faults/full_seen_clear_wins.patch"
fails = "bench"

# The ring unit bench drives the count across WINDOW - 8 = 120 one cycle at a time.
[[fault]]
name = "full_seen_threshold_minus_7"
patch = "signoff/faults/full_seen_threshold_minus_7.patch"
command = "make -s -f tools/unit.mk unit-cmp_ring_tb DESIGN=cumbres_cmp"
says = "set by one full cycle: WINDOW_FULL_SEEN 0, want 1"

# ID
[[fault]]
name = "id_version_5001"
patch = "signoff/faults/id_version_5001.patch"
fails = "bench"

# HELD ANSWER WORD
# The bench pulls the core reset at 4 ns steps after a read's last byte, across the answer's crossing.
[[fault]]
name = "ring_answer_load_in_reset"
patch = "signoff/faults/ring_answer_load_in_reset.patch"
command = "make -s -f tools/unit.mk unit-cmp_ring_reset_answer_tb DESIGN=cumbres_cmp"
says = "data 00000400"

# MATCH READ OF A NEW STRING
# The follow bench sends a repeat whose later texts were inserted last elsewhere, so that its
# third step meets the string only through the reads that follow the decision loop.
[[fault]]
name = "match_follow_registered"
patch = "signoff/faults/match_follow_registered.patch"
command = "make -s -f tools/unit.mk unit-cmp_match_follow_tb DESIGN=cumbres_cmp"
says = "first string of 4 bytes"

# MATCH READS AT THE PERIOD
# The period bench sends patterns of two byte values at period 28, four at period 60 and sixteen
# at period 85, each after a core reset.
[[fault]]
name = "match_period_unread"
patch = "signoff/faults/match_period_unread.patch"
command = "make -s -f tools/unit.mk unit-cmp_period_ratio_tb DESIGN=cumbres_cmp"
says = "period 28 after reset  payload 374 bytes"

[[fault]]
name = "match_period_unlearned"
patch = "signoff/faults/match_period_unlearned.patch"
command = "make -s -f tools/unit.mk unit-cmp_period_ratio_tb DESIGN=cumbres_cmp"
says = "period 28 after reset  payload 374 bytes"

[[fault]]
name = "match_between_unread"
patch = "signoff/faults/match_between_unread.patch"
command = "make -s -f tools/unit.mk unit-cmp_period_ratio_tb DESIGN=cumbres_cmp"
says = "period 85 after reset  payload 260 bytes"

# MUTANT SURVIVOR OF THE DRAW WITH THE PERIOD REGISTER
# Survivor 99 of the base's draw (control logic) at the shared RTL: the sure period's read no longer
# wins over the register copy. It loses only compression, which the locked bench does not bound per
# frame.
[[fault]]
name = "period_first_inverted"
patch = "tb/mutants/period_first_inverted.patch"
command = "make -s -f tools/unit.mk unit-cmp_period_ratio_tb DESIGN=cumbres_cmp"
says = "period 20 after reset  payload 370 bytes"

# MUTANT SURVIVOR OF THE DRAW WITH THE MENDED MATCH SEARCH
# Lane 0's hash bit 1 stuck at 1 loses only compression. The bench plants repeats across the lanes
# whose hashes have bit 1 clear.
[[fault]]
name = "hash_row_bit_stuck"
patch = "tb/mutants/hash_row_bit_stuck.patch"
command = "make -s -f tools/unit.mk unit-cmp_hash_rows_tb DESIGN=cumbres_cmp"
says = "no string for the repeat"
