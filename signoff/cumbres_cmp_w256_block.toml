include = ["signoff/cumbres_cmp_w256.limits.toml", "signoff/cumbres_cmp_common.toml", "signoff/cumbres_cmp_modes.toml", "signoff/cumbres_cmp_w256_power_sources.toml"]
design = "designs/cumbres_cmp_w256.json"

[vars]
layout = "build/w256/layout"

[files]
synth = "build/w256/synth/cumbres_cmp_w256.v"
def = "$layout/results/ihp-sg13g2/cumbres_cmp_w256/base/6_final.def"
gds = "$layout/results/ihp-sg13g2/cumbres_cmp_w256/base/6_final.gds"
