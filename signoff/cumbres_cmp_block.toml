include = ["signoff/cumbres_cmp.limits.toml", "signoff/cumbres_cmp_common.toml", "signoff/cumbres_cmp_modes.toml", "signoff/power_sources.toml"]
design = "design.json"

# Release 1.2 is the metal-only patch of the release 1.1 layout (make patch). The layout folder
# can be pointed at another run with -D layout=FOLDER, such as build/layout for the new RTL's own
# layout, with -D start=... for its [frozen] start.
[vars]
layout = "build/layout_patch"
start = "build/release_1_1/build/layout/results/ihp-sg13g2/cumbres_cmp/base/6_final.def"

[files]
synth = "build/synth/cumbres_cmp.v"
def = "$layout/results/ihp-sg13g2/cumbres_cmp/base/6_final.def"
gds = "$layout/results/ihp-sg13g2/cumbres_cmp/base/6_final.gds"

# METAL-ONLY CHANGE
# Every cell, place, pin and clock tree cell of release 1.1 stays, and so do the masks from
# Via4 up, which carry the supply grid and the Metal4/Metal5 clock trunks.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_35_flop"]
reason = "release 1.2 is made in metal on the release 1.1 layout. Its one new register is the spare flop spare_35_flop, whose clock pin moves from its region's gated tree (clock_tile_manager_b_b_a_local0) to the ungated leaf clknet_leaf_5_clock_ungated, because WINDOW_FULL_SEEN must see a clock edge in every cycle in which the window is full or STATUS is read, while the replay side and the register file are gated"
