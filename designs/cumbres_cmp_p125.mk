DESIGN_TOP := cumbres_cmp_p125
DESIGN_JSON := designs/cumbres_cmp_p125.json
DESIGN_BUILD := build/p125
SIGNOFF_CONFIG := signoff/cumbres_cmp_p125.toml

# Release 3.1 (the S125 grade) laid out again in a portrait outline for the chip revision's stacked
# engine slots: the same RTL, netlist settings, constraints, clocks, modes and budgets.
SDC_FUNC := constraints/s125/cumbres_cmp_func.sdc
SDC_SHIFT := constraints/s125/cumbres_cmp_shift.sdc

CORE_PERIOD_NS := 8.0

# The bench's clocks, for the own checks' runs of the top bench.
BENCH_PERIOD_NS := 8
BENCH_CLOCK_ARGS := +period_ns=8 +ring_period_ns=40

# Synthesis as for release 3.1, so that the netlist is release 3.1's under the cell's name.
SYNTH_EFFORT := high

# OUTLINE
# Sized once by flow/floorplan.py from the netlist at the first floorplan (release 3.1's netlist,
# 2,161,098 um2 of cells, flops counted as scan flops, and macros): core 1,664.64 x 2,498.58 um at
# 51.96% and width over height 2:3, die 1,684.80 x 2,521.26 um with the grade's core margin.
FROZEN_OUTLINE := 1684.80 2521.26

# FLOORPLAN, PINS AND CLOCK TREE OF THE PORTRAIT OUTLINE
# The clock tree runs its replay trunks down the column's west face and keeps release 3.0's clock
# cells, since the clock slew at the flops must stay within 120 ps at typical. Its trunk repeaters
# stand 1,000 um apart in place of 700 um: a repeater costs about 0.13 ns and the wire between two
# little, and with 700 um the 2.77 mm trunk to banks 0 and 1 set the register target at 2.398 ns
# at slow, with 1,000 um at 2.340 ns.
LAYOUT_FLOORPLAN_SCRIPTS := $(CURDIR)/flow/portrait/macros.tcl $(CURDIR)/flow/portrait/pins.tcl
LAYOUT_SETTINGS := MACRO_PLACEMENT_TCL=$(CURDIR)/flow/portrait/macros.tcl \
  POST_MACRO_PLACE_TCL=$(CURDIR)/flow/portrait/pins.tcl CLOCK_FLOORPLAN=portrait CLOCK_SMALLER_CELLS=0 \
  CLOCK_TRUNK_PITCH=1000

# The replay capture flops take their clock 0.4 ns after the common target, as in the grade. Banks 0
# and 1 sit at the end of the longest trunk (about 2.77 mm): with the grade's lead of 1.0 ns their
# trunk set the register target at 2.394 ns at slow, so they lead by 0.6 ns, their inputs take their
# hold from delay cells, and their capture flops lag by 0.8 ns (target 2.352 ns).
CLOCK_CAPTURE_LAG := 0.4
CLOCK_MACRO_LEADS := replay_south 0.6
CLOCK_CAPTURE_LAGS := south 0.8

# Sign-off and the own checks read the derivative's own layout; its views are made and read back first.
SIGNOFF_LAYOUT = gds views views-check
SIGNOFF_LAYOUT_WORK = $(LAYOUT_WORK)

# The chip stacks two copies in a column, the lower one mirrored north-south (MX), so the LEF
# allows the mirror and the views check reads the LEF back as that pair and finds every signal pin
# on the pair's outline.
LEF_SYMMETRY := X
export LEF_SYMMETRY
VIEWS_STACK_CHECK := 1

# The clock report holds the floorplan to the portrait outline: die width over height 2:3 within 1%,
# and 52% utilization within half a point.
CLOCK_REPORT_ASPECT := 2:3
CLOCK_REPORT_ASPECT_TOLERANCE := 1
CLOCK_REPORT_UTILIZATION := 52
CLOCK_REPORT_UTILIZATION_TOLERANCE := 0.5

# The floorplan check judges the portrait floorplan.
CHECK_FLOORPLAN_STYLE := portrait
