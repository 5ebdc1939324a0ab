--timescale 1ns/1ps
-DFUNCTIONAL
rtl/cmp_pkg.sv
rtl/cmp_clock_gate.sv
rtl/cmp_sram_1p_1024x64.sv
rtl/cmp_sram_1p_desc.sv
rtl/cmp_crc64.sv
rtl/cmp_sequencer.sv
rtl/cmp_replay_thermo.sv
rtl/cmp_replay_first.sv
rtl/cmp_replay_window.sv
rtl/cmp_replay_manager.sv
rtl/cmp_ack_in.sv
rtl/cmp_rtx_timer.sv
rtl/cmp_replay_wake.sv
rtl/cmp_write_buffer.sv
rtl/cmp_read_issue.sv
rtl/cmp_replay_bank_io.sv
rtl/cmp_egress.sv
rtl/cmp_replay.sv
tb/unit/cmp_replay_bench_pkg.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
