DESIGN_TOP := cumbres_cmp
DESIGN_JSON := design.json
DESIGN_BUILD := build
SIGNOFF_CONFIG := signoff/cumbres_cmp.toml

# The outline was frozen with the RTL, 3:2 at 52% utilization of the netlist of that time.
FROZEN_OUTLINE := 2512.80 1685.88

# The released layout is the patch of release 1.1, so sign-off and the own checks read its folder.
SIGNOFF_LAYOUT = patch patch-views
SIGNOFF_LAYOUT_WORK = $(PATCH_WORK)
