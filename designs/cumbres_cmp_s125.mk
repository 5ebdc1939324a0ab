DESIGN_TOP := cumbres_cmp
DESIGN_JSON := designs/cumbres_cmp_s125.json
DESIGN_BUILD := build/s125
SIGNOFF_CONFIG := signoff/cumbres_cmp_s125.toml

# The grade's constraints: core_clk at 8 ns and the port budgets at the same share of the cycle.
SDC_FUNC := constraints/s125/cumbres_cmp_func.sdc
SDC_SHIFT := constraints/s125/cumbres_cmp_shift.sdc

CORE_PERIOD_NS := 8.0

# The bench's clocks, for the own checks' runs of the top bench.
BENCH_PERIOD_NS := 8
BENCH_CLOCK_ARGS := +period_ns=8 +ring_period_ns=40

# A drop-in for release 1.2: its outline, with its pins in the same places and order.
FROZEN_OUTLINE := 2512.80 1685.88

# The port buffers reach the gate and diffusion areas of release 1.2's LEF at every pin, so that
# no chip net that passed its antenna check with release 1.2 fails it with the grade.
PORT_GATE_LEF := $(CURDIR)/build/layout_patch/views/cumbres_cmp.lef

# The cells on the seven pins whose antenna areas grew past both release 1.2's and release 3.0's
# (dropin-lef-compare-3.0, run r37) go back to release 3.0's masters, places and orientations on the
# routed layout, and the wires near them are routed again (flow/port_places.tcl).
PORT_PLACES := flow/port_places_3_0.tsv

# The replay capture flops take their clock 0.4 ns after the common target, because the banks'
# data reaches them about 0.2 ns too late at 8 ns with the macro lead of 1.0 ns.
CLOCK_CAPTURE_LAG := 0.4

# The port registers are balanced to release 3.0's at the end of the tree stage (slow corner,
# parasitics by placement, the mode's constraints), since the chip's clock branch is balanced to them:
# release 3.0 measured 2.370 ns on the west edge and 2.417 ns on the east there, and 2.469 ns over
# both in sign-off's extraction.
CLOCK_PORT_ARRIVAL := west 2.370 east 2.417

# The other registers take their clock 22 ps after the target, so that the mean over all registers
# stays within 20 ps of release 3.0's 2.469, 1.577 and 1.071 ns at slow, typical and fast.
CLOCK_MEAN_OFFSET := 0.022

# Sign-off and the own checks read the grade's own layout; its views are made and read back first.
# Release 1.2 is built first, since sign-off's frozen check reads its DEF.
SIGNOFF_LAYOUT = release-1.2 gds views views-check
SIGNOFF_LAYOUT_WORK = $(LAYOUT_WORK)

# The grade's LEF against release 1.2's, equal but for the obstruction shapes, and against the larger
# of release 1.2's and release 3.0's antenna partial areas.
OWN_CHECKS_EXTRA = dropin-lef-compare dropin-lef-compare-3.0

# Synthesis at high effort takes about 1.5 minutes and gives about 10,700 um2 less standard-cell
# area than medium effort at the same clock.
SYNTH_EFFORT := high
