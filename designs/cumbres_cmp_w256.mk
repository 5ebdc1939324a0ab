DESIGN_TOP := cumbres_cmp_w256
DESIGN_JSON := designs/cumbres_cmp_w256.json
DESIGN_BUILD := build/w256
SIGNOFF_CONFIG := signoff/cumbres_cmp_w256.toml

# The outline was frozen with the RTL, 3:2 at 52% utilization of the netlist of that time.
FROZEN_OUTLINE := 2609.28 1750.14

# Sign-off and the own checks read the design's own layout.
SIGNOFF_LAYOUT = gds
SIGNOFF_LAYOUT_WORK = $(LAYOUT_WORK)
