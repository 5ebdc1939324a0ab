-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
rtl/cmp_pkg.sv
rtl/cmp_sram_2p_512x32.sv
rtl/cmp_sram_2p_512x16.sv
rtl/cmp_hash.sv
rtl/cmp_framer.sv
rtl/cmp_match_near.sv
rtl/cmp_match_decide.sv
rtl/cmp_match.sv
rtl/cmp_packer.sv
rtl/cmp_compressor.sv
tb/unit/cmp_match_bound_tb.sv
