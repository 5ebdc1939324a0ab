include = ["signoff/cumbres_cmp.limits.toml", "signoff/cumbres_cmp_common.toml", "signoff/cumbres_cmp_modes.toml", "signoff/power_sources.toml"]
design = "design.json"

# The base at 100 MHz is the S125 grade's layout, which is closed at 125 MHz with the same RTL, cell
# name, pins and outline, judged here under the base's limits and constraints. Release 1.2, the
# metal-only patch of the release 1.1 layout (make patch), is the start of the drop-in check.
[vars]
layout = "build/s125/layout"
start = "build/layout_patch/results/ihp-sg13g2/cumbres_cmp/base/6_final.def"

[files]
synth = "build/s125/synth/cumbres_cmp.v"
def = "$layout/results/ihp-sg13g2/cumbres_cmp/base/6_final.def"
gds = "$layout/results/ihp-sg13g2/cumbres_cmp/base/6_final.gds"

# DROP-IN FOR RELEASE 1.2
# The chip swaps the views without touching its floorplan: the same ports, pin places, pin order and
# outline.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base is a drop-in for release 1.2: a new base layer inside the same cell boundary, ports and pin places"
