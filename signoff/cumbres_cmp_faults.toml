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
[[fault]]
name = "match_follow_registered"
patch = "signoff/faults/match_follow_registered.patch"
command = "make -s -f tools/unit.mk unit-cmp_period_ratio_tb DESIGN=cumbres_cmp"
says = "more than 256 bytes"

# MATCH READS AFTER A STRING AT THE LENGTH MAXIMUM
# The period bench sends the patterns of periods 96 and 100, whose strings end at 22 bytes with
# both lanes, and of period 60, where they also end there on lane 0 alone.
[[fault]]
name = "match_max_reads_heads"
patch = "signoff/faults/match_max_reads_heads.patch"
command = "make -s -f tools/unit.mk unit-cmp_period_ratio_tb DESIGN=cumbres_cmp"
says = "period 96 after reset  payload 260 bytes"

[[fault]]
name = "match_max_lane0_heads"
patch = "signoff/faults/match_max_lane0_heads.patch"
command = "make -s -f tools/unit.mk unit-cmp_period_ratio_tb DESIGN=cumbres_cmp"
says = "period 60 after reset  payload 432 bytes"

# MUTANT SURVIVOR OF THE DRAW WITH THE MENDED MATCH SEARCH
# Lane 0's hash bit 1 stuck at 1 loses only compression. The bench plants repeats across the lanes
# whose hashes have bit 1 clear.
[[fault]]
name = "hash_row_bit_stuck"
patch = "tb/mutants/hash_row_bit_stuck.patch"
command = "make -s -f tools/unit.mk unit-cmp_hash_rows_tb DESIGN=cumbres_cmp"
says = "no string for the repeat"
