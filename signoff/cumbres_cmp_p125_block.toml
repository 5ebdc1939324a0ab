include = ["signoff/cumbres_cmp_p125.limits.toml", "signoff/cumbres_cmp_common.toml", "signoff/cumbres_cmp_s125_modes.toml", "signoff/cumbres_cmp_p125_power_sources.toml"]
design = "designs/cumbres_cmp_p125.json"

# Release 3.1's modes, power window and fault list serve the portrait cell, whose RTL and netlist are
# release 3.1's.
[vars]
layout = "build/p125/layout"

[files]
synth = "build/p125/synth/cumbres_cmp_p125.v"
def = "$layout/results/ihp-sg13g2/cumbres_cmp_p125/base/6_final.def"
gds = "$layout/results/ihp-sg13g2/cumbres_cmp_p125/base/6_final.gds"
