# POWER OF A BENCH WINDOW ON A ROUTED LAYOUT
# A case is a bench whose log gives a window (FIGURE CASE_start_ns and CASE_end_ns). The netlist
# runs once to find the window and once more to dump its activity and count the macros' clock edges
# by enable state. The window's power at the typical corner is then summed by group with the
# layout's parasitics, and the macros are also given from their counted edges, because the power
# tool takes their enables as independent and so undercounts their reads. All are estimates.
# Both the netlist and the SPEF are variables, so that one run serves release 3.0's layout and
# this checkout's:
#   make DESIGN=cumbres_cmp_s125 case-power CASE_NETLIST=.../6_final.v CASE_SPEF=.../6_final.spef
# The rules named sim-case-* run the simulator and are in tools/sim.mk.
CASE ?= replay_load
CASE_NETLIST ?= $(FINAL_NETLIST)
CASE_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
CASE_DIR ?= $(CHECKS_DIR)/case_power/$(CASE)
CASE_REFERENCE ?=

# The locked bench's sustained workload serves the calibration against sign-off's power table.
ifeq ($(CASE),workload)
CASE_BENCH = $(BENCH_FILES)
CASE_TOP = cumbres_cmp_tb
CASE_ARGS = +test=workload $(BENCH_CLOCK_ARGS)
else
CASE_BENCH = tb/cmp_tb_pkg.sv tb/cmp_tb_ring.sv tb/cmp_$(CASE)_tb.sv
CASE_TOP = cmp_$(CASE)_tb
CASE_ARGS = $(BENCH_CLOCK_ARGS)
endif
CASE_EXTRA_ARGS ?=

CASE_JUDGE = python3 scripts/case_power.py window --window $(CASE) --bench-top $(CASE_TOP)

.PHONY: case-power case-power-rtl case-power-calibrate case-power-selftest case-power-inputs case-power-window

case-power-inputs: | $(PLATFORM_DIR)/memories.txt
	test -f $(CASE_NETLIST) || { echo "case-power: FAIL: no netlist at $(CASE_NETLIST)" >&2; exit 1; }
	test -f $(CASE_SPEF) || { echo "case-power: FAIL: no SPEF at $(CASE_SPEF)" >&2; exit 1; }
	rm -rf $(CASE_DIR)
	mkdir -p $(CASE_DIR)

case-power-window: sim-case-plain
	$(CASE_JUDGE) --out $(CASE_DIR) --netlist $(CASE_NETLIST)

case-power: sim-case-dump
	python3 scripts/case_power.py power --out $(CASE_DIR) --window $(CASE) --bench-top $(CASE_TOP) \
	  --netlist $(CASE_NETLIST) --spef $(CASE_SPEF) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --macros $(SRAM_MACROS) --sdc $(SDC_FUNC) $(if $(CASE_REFERENCE),--reference $(CASE_REFERENCE))

# The case's bench on the RTL, judged as the netlist's plain run is.
case-power-rtl: sim-case-rtl
	$(CASE_JUDGE) --out $(CASE_DIR) --run rtl

# The workload window on the same layout, with sign-off's per-instance table beside it.
CASE_SIGNOFF_TABLE ?= build/signoff/$(DESIGN_TOP)/power/instances.tsv

case-power-calibrate:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory case-power CASE=workload \
	  CASE_REFERENCE=$(CASE_SIGNOFF_TABLE)

# A bench that fails (a peer that keeps only two batches missing, so the egress falls below its
# floor) and a log without the window must both fail the judge.
CASE_PLANT_DIR = $(CHECKS_DIR)/planted/case_power

case-power-selftest:
	rm -rf $(CASE_PLANT_DIR)
	mkdir -p $(CASE_PLANT_DIR)
	$(call expect_failure,case-power-rtl CASE_DIR=$(CASE_PLANT_DIR)/bench CASE_EXTRA_ARGS=+held_span=2,$(CASE_PLANT_DIR)/bench.log,egress rate)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory case-power-rtl CASE_DIR=$(CASE_PLANT_DIR)/good
	mkdir -p $(CASE_PLANT_DIR)/window
	grep -v '^FIGURE $(CASE)_' $(CASE_PLANT_DIR)/good/rtl.log > $(CASE_PLANT_DIR)/window/rtl.log
	cp $(CASE_PLANT_DIR)/good/rtl.status $(CASE_PLANT_DIR)/window/
	if $(CASE_JUDGE) --out $(CASE_PLANT_DIR)/window --run rtl > $(CASE_PLANT_DIR)/window.log 2>&1; then \
	  echo "case-power: the log without its window passed, see $(CASE_PLANT_DIR)/window.log" >&2; exit 1; fi
	grep -q 'has no FIGURE $(CASE)_start_ns' $(CASE_PLANT_DIR)/window.log \
	  || { echo "case-power: failed without naming the missing window, see $(CASE_PLANT_DIR)/window.log" >&2; exit 1; }
	@echo "case-power: fails on the planted bench and on the missing window as it must"
