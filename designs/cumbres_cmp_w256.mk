DESIGN_TOP := cumbres_cmp_w256
DESIGN_JSON := designs/cumbres_cmp_w256.json
DESIGN_BUILD := build/w256
SIGNOFF_CONFIG := signoff/cumbres_cmp_w256.toml

# The outline was frozen with the RTL, 3:2 at 52% utilization of the netlist of that time.
FROZEN_OUTLINE := 2609.28 1750.14

# Sign-off and the own checks read the design's own layout; its views are made and read back first.
SIGNOFF_LAYOUT = gds views views-check
SIGNOFF_LAYOUT_WORK = $(LAYOUT_WORK)

# The derivative joins the released base in the chip's library, so its own checks hold the library
# check against the base's release views.
OWN_CHECKS_EXTRA = library-check
