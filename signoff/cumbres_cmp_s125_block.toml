include = ["signoff/cumbres_cmp_s125.limits.toml", "signoff/cumbres_cmp_common.toml", "signoff/cumbres_cmp_s125_modes.toml", "signoff/power_sources.toml"]
design = "designs/cumbres_cmp_s125.json"

# The grade's own layout, and release 1.2's, against which it is a drop-in. make release-1.2 builds
# release 1.2 in the base's build folder (the metal-only patch of the release 1.1 layout).
[vars]
layout = "build/s125/layout"
start = "build/layout_patch/results/ihp-sg13g2/cumbres_cmp/base/6_final.def"

[files]
synth = "build/s125/synth/cumbres_cmp.v"
def = "$layout/results/ihp-sg13g2/cumbres_cmp/base/6_final.def"
gds = "$layout/results/ihp-sg13g2/cumbres_cmp/base/6_final.gds"

# DROP-IN FOR RELEASE 1.2
# The chip swaps the views without touching its floorplan: the same ports, pin places, pin order and
# outline. The supply pins are the TopMetal1 stripes of the grid, whose script is unchanged.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the S125 grade is a drop-in for release 1.2: a new base layer inside the same cell boundary, ports and pin places"
