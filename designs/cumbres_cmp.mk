DESIGN_TOP := cumbres_cmp
DESIGN_JSON := design.json
DESIGN_BUILD := build
SIGNOFF_CONFIG := signoff/cumbres_cmp.toml

# The outline was frozen with the RTL, 3:2 at 52% utilization of the netlist of that time.
FROZEN_OUTLINE := 2512.80 1685.88

# The base at 100 MHz is the S125 grade's layout, closed at 8 ns with the same RTL, cell name, pins
# and outline, so sign-off and the own checks read the grade's folder under the base's constraints.
# Release 1.2 is built first, since sign-off's frozen check reads its DEF.
SIGNOFF_LAYOUT = release-1.2 s125-gds s125-views s125-views-check
SIGNOFF_LAYOUT_WORK = $(CURDIR)/build/s125/layout
