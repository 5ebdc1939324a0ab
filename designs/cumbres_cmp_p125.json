{
  "top": "cumbres_cmp_p125",
  "files": [
    "rtl/cmp_pkg.sv",
    "rtl/cmp_ack_in.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_compressor.sv",
    "rtl/cmp_counters.sv",
    "rtl/cmp_crc64.sv",
    "rtl/cmp_egress.sv",
    "rtl/cmp_epoch.sv",
    "rtl/cmp_framer.sv",
    "rtl/cmp_hash.sv",
    "rtl/cmp_match.sv",
    "rtl/cmp_match_decide.sv",
    "rtl/cmp_match_near.sv",
    "rtl/cmp_packer.sv",
    "rtl/cmp_read_issue.sv",
    "rtl/cmp_regfile.sv",
    "rtl/cmp_replay.sv",
    "rtl/cmp_replay_bank_io.sv",
    "rtl/cmp_replay_first.sv",
    "rtl/cmp_replay_manager.sv",
    "rtl/cmp_replay_thermo.sv",
    "rtl/cmp_replay_wake.sv",
    "rtl/cmp_replay_window.sv",
    "rtl/cmp_reset_sync.sv",
    "rtl/cmp_ring.sv",
    "rtl/cmp_ring_cross.sv",
    "rtl/cmp_ring_slave.sv",
    "rtl/cmp_rtx_timer.sv",
    "rtl/cmp_sequencer.sv",
    "rtl/cmp_sram_1p_1024x64.sv",
    "rtl/cmp_sram_1p_desc.sv",
    "rtl/cmp_sram_2p_512x16.sv",
    "rtl/cmp_sram_2p_512x32.sv",
    "rtl/cmp_sync.sv",
    "rtl/cmp_write_buffer.sv",
    "rtl/cumbres_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8, "target_ns": 8},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cumbres_cmp_tb",
    "files": ["tb/cmp_tb_pkg.sv", "tb/cmp_tb_ring.sv", "tb/cumbres_cmp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=8 +ring_period_ns=40",
      "+test=frames +period_ns=8 +ring_period_ns=40",
      "+test=loss +seed=1 +period_ns=8 +ring_period_ns=40",
      "+test=late_ack +period_ns=8 +ring_period_ns=40",
      "+test=acks +period_ns=8 +ring_period_ns=40",
      "+test=wrap +period_ns=8 +ring_period_ns=40",
      "+test=timer +period_ns=8 +ring_period_ns=40",
      "+test=core_reset +period_ns=8 +ring_period_ns=40",
      "+test=reset_wrap +period_ns=8 +ring_period_ns=40",
      "+test=ring +period_ns=8 +ring_period_ns=40",
      "+test=random +seed=1 +period_ns=8 +ring_period_ns=40",
      "+test=replay_short +period_ns=8 +ring_period_ns=40"
    ],
    "timescale": "1ns/1ps",
    "defines": ["CMP_TOP=cumbres_cmp_p125"]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/s125/cumbres_cmp_func.sdc"]
  },
  "goal": {"figure": "power_mw", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": ["CMP_P125"]
}
