-f tb/unit/cmp_replay_files.f
tb/unit/cmp_replay_wrap_tb.sv
