# INPUTS AND SCRATCH
CHECKS_DIR ?= $(BUILD_DIR)/checks
FINAL_NETLIST = $(LAYOUT_RESULTS)/6_final.v
FLOORPLAN_DEF = $(LAYOUT_RESULTS)/2_floorplan.def
ifeq ($(origin BENCH_FILES),undefined)
BENCH_FILES := $(shell python3 flow/design_files.py --print bench)
endif
TYPICAL_LIBERTY = \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_MACROS:%=$(PLATFORM_DIR)/lib/%_typ_1p20V_25C.lib)

.PHONY: own-checks scan-flush xcheck power-ratio withdrawn-shape figures clock-report
.PHONY: scan-flush-bench xcheck-inputs power-ratio-inputs power-ratio-windows figures-inputs
.PHONY: own-checks-selftest scan-flush-selftest xcheck-selftest power-ratio-selftest
.PHONY: withdrawn-shape-selftest figures-selftest clock-report-selftest
.PHONY: clock-survey clock-survey-selftest clock-survey-summary clock-power clock-power-selftest

# Every check runs, and the target fails if any of them failed. A design file may add checks of its
# own in OWN_CHECKS_EXTRA.
OWN_CHECKS := scan-flush xcheck power-ratio withdrawn-shape figures clock-report $(OWN_CHECKS_EXTRA)

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed" >&2; exit 1; fi; \
	echo "own-checks: PASS"

# SCAN SHIFT THROUGH EVERY CHAIN
# The chains are stitched in placement, so only the final netlist has them. The rules
# named sim-* run the simulator and are in tools/sim.mk.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR ?= $(CHECKS_DIR)/scan_flush

scan-flush-bench: | $(PLATFORM_DIR)/memories.txt
	python3 scripts/scan_flush.py bench --netlist $(SCAN_NETLIST) --top $(DESIGN_TOP) --liberty $(TYPICAL_LIBERTY) --out $(SCAN_DIR)

scan-flush: sim-scan-flush
	python3 scripts/scan_flush.py judge --out $(SCAN_DIR)

# UNKNOWNS AFTER RESET
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_BENCH := tb/cmp_xcheck_tb.sv
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck

xcheck-inputs: $(XCHECK_NETLIST) | $(PLATFORM_DIR)/memories.txt
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)

xcheck: sim-xcheck-rtl sim-xcheck-gates
	python3 scripts/xcheck.py judge --out $(XCHECK_DIR)

# IDLE POWER RATIO AND GATED FLOPS
# The synthesized netlist until the layout has written its final netlist, then that one
# with its own parasitics.
POWER_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(SYNTH_NETLIST))
POWER_SPEF ?= $(if $(filter $(FINAL_NETLIST),$(POWER_NETLIST)),$(wildcard $(LAYOUT_RESULTS)/6_final.spef))
POWER_DIR ?= $(CHECKS_DIR)/power_ratio
POWER_PLANT ?=

power-ratio-inputs: $(POWER_NETLIST) | $(PLATFORM_DIR)/memories.txt
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)

# The bench's clocks come from the design file, the 100 MHz grade's by default.
BENCH_PERIOD_NS ?= 10
BENCH_CLOCK_ARGS ?=

power-ratio-windows: sim-power-plain
	python3 scripts/power_ratio.py windows --out $(POWER_DIR) --period-ns $(BENCH_PERIOD_NS) $(POWER_PLANT)

power-ratio: sim-power-windows
	python3 scripts/power_ratio.py power --out $(POWER_DIR) --netlist $(POWER_NETLIST) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --macros $(SRAM_MACROS) --sdc $(SDC_FUNC) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

# WITHDRAWN MEMORY SHAPE
# klayout's Python module reads the GDS.
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

withdrawn-shape: | $(PLATFORM_DIR)/memories.txt
	$(CHECK_PYTHON) scripts/withdrawn_shape.py --synth $(SYNTH_NETLIST) --final $(FINAL_NETLIST) --gds $(FINAL_GDS) \
	  --platform $(PLATFORM_DIR) --record $(CHECKS_DIR)/withdrawn_shape.txt

# DRAWN COVERAGE BY LAYER
# The block carries no metal fill. The figure gives the chip's fill what each layer already holds,
# on the GDS that sign-off judges.
METAL_COVERAGE_GDS ?= $(SIGNOFF_LAYOUT_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/base/6_final.gds

.PHONY: metal-coverage
metal-coverage: | $(PLATFORM_DIR)/memories.txt
	$(CHECK_PYTHON) scripts/metal_coverage.py --gds $(METAL_COVERAGE_GDS) --record $(CHECKS_DIR)/metal_coverage.txt

# BENCH FIGURES
REPLAY_READ_FILES := tb/unit/cmp_replay_read.f
FIGURES_DIR ?= $(CHECKS_DIR)/figures

figures-inputs: | $(PLATFORM_DIR)/memories.txt
	rm -rf $(FIGURES_DIR)
	mkdir -p $(FIGURES_DIR)
	test -f $(REPLAY_READ_FILES) || { echo "figures: FAIL: $(REPLAY_READ_FILES) is missing" >&2; exit 1; }

figures: sim-figures
	python3 scripts/figures.py --out $(FIGURES_DIR)

# FLOORPLAN UTILIZATION, CLOCK ARRIVALS AND HOLD INTO THE MACROS
# From the floorplan and the routed layout. Without a SPEF the routed DEF is extracted.
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_FLOORPLAN_DEF ?= $(FLOORPLAN_DEF)
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=

# A design file may set its own utilization target (percent, tolerance in points) and a die
# aspect to check, as width over height such as 2:3 (tolerance in percent of the ratio). The
# script's targets are 52% within 0.5 points, and no aspect.
CLOCK_REPORT_UTILIZATION ?=
CLOCK_REPORT_UTILIZATION_TOLERANCE ?=
CLOCK_REPORT_ASPECT ?=
CLOCK_REPORT_ASPECT_TOLERANCE ?=

clock-report: | $(PLATFORM_DIR)/memories.txt
	python3 scripts/clock_report.py --floorplan-def $(CLOCK_FLOORPLAN_DEF) --routed-def $(CLOCK_DEF) \
	  --sdc $(SDC_FUNC) --platform $(PLATFORM_DIR) --macros $(SRAM_MACROS) --out $(CHECKS_DIR)/clock_report \
	  $(if $(CLOCK_SPEF_SLOW),--spef-slow $(CLOCK_SPEF_SLOW)) $(if $(CLOCK_SPEF_FAST),--spef-fast $(CLOCK_SPEF_FAST)) \
	  $(if $(CLOCK_REPORT_UTILIZATION),--utilization $(CLOCK_REPORT_UTILIZATION)) \
	  $(if $(CLOCK_REPORT_UTILIZATION_TOLERANCE),--utilization-tolerance $(CLOCK_REPORT_UTILIZATION_TOLERANCE)) \
	  $(if $(CLOCK_REPORT_ASPECT),--aspect $(CLOCK_REPORT_ASPECT)) \
	  $(if $(CLOCK_REPORT_ASPECT_TOLERANCE),--aspect-tolerance $(CLOCK_REPORT_ASPECT_TOLERANCE))

# CLOCK TREE SURVEY
# A measurement, not a check: for every clock sink of the final database, the cells and wire
# from the port, split at its gate of synthesis, and the arrival at the gate and the sink, at
# each corner in a session of its own; the summary gives them by branch and kind.
SURVEY_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
SURVEY_DIR ?= $(CHECKS_DIR)/clock_survey
SURVEY_CORNERS = slow typ fast

clock-survey: | $(PLATFORM_DIR)/memories.txt
	mkdir -p $(SURVEY_DIR)
	$(foreach corner,$(SURVEY_CORNERS), \
	  PLATFORM_DIR=$(PLATFORM_DIR) SURVEY_CORNER=$(corner) SURVEY_OUT=$(SURVEY_DIR) \
	  SURVEY_LAYOUT=$(SURVEY_ODB) SURVEY_SDC=$(SDC_FUNC) SURVEY_MACROS="$(SRAM_MACROS)" \
	  $(OPENROAD_EXE) -exit scripts/clock_tree_survey.tcl > $(SURVEY_DIR)/survey_$(corner).log 2>&1 &) wait
	$(foreach corner,$(SURVEY_CORNERS),grep -q "^clock_tree_survey: $(corner) corner, extracted" $(SURVEY_DIR)/survey_$(corner).log \
	  || { tail -5 $(SURVEY_DIR)/survey_$(corner).log; echo "clock-survey: the $(corner) corner did not finish on extracted wires" >&2; exit 1; };)
	python3 scripts/clock_tree_survey.py $(SURVEY_DIR) $(SURVEY_CORNERS) > $(SURVEY_DIR)/summary.txt
	@sed -n '1,/^$$/p' $(SURVEY_DIR)/summary.txt

clock-survey-selftest:
	mkdir -p $(CHECKS_DIR)/planted/clock_survey
	# Tables with a row each but without the columns of levels, wire and arrival.
	for table in sinks nets cells; do \
	  printf 'branch\tkind\ncompressor\tregister\n' > $(CHECKS_DIR)/planted/clock_survey/$${table}_slow.tsv; done
	$(call expect_failure,clock-survey-summary SURVEY_DIR=$(CHECKS_DIR)/planted/clock_survey,$(CHECKS_DIR)/planted/clock_survey/check.log,lacks)

clock-survey-summary:
	python3 scripts/clock_tree_survey.py $(SURVEY_DIR) slow

# CLOCK NETWORK POWER BY KIND
# A measurement from the sign-off run's power table (workload window, typical corner).
CLOCK_POWER_TABLE ?= build/signoff/$(DESIGN_TOP)/power/instances.tsv

clock-power:
	mkdir -p $(CHECKS_DIR)/clock_survey
	python3 scripts/clock_power.py $(CLOCK_POWER_TABLE) > $(CHECKS_DIR)/clock_survey/power.txt
	@cat $(CHECKS_DIR)/clock_survey/power.txt

clock-power-selftest:
	mkdir -p $(CHECKS_DIR)/planted/clock_power
	printf 'instance\tcell\tinternal_w\tswitching_w\nu_x\tsg13g2_nand2_1\t1e-6\t1e-6\n' > $(CHECKS_DIR)/planted/clock_power/instances.tsv
	$(call expect_failure,clock-power CLOCK_POWER_TABLE=$(CHECKS_DIR)/planted/clock_power/instances.tsv CHECKS_DIR=$(CHECKS_DIR)/planted/clock_power,$(CHECKS_DIR)/planted/clock_power/check.log,no clock cell)

# PLANTED FAULTS
# Each check must fail on an input with a known fault. A selftest passes only when the
# check fails and names that fault.
define expect_failure
if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(2) 2>&1; then \
  echo "$(firstword $(1)): the planted fault passed, see $(2)" >&2; exit 1; fi; \
grep -q -- '$(3)' $(2) || { echo "$(firstword $(1)): failed without naming the planted fault, see $(2)" >&2; exit 1; }; \
echo "$(firstword $(1)): fails on the planted fault as it must"
endef

own-checks-selftest: scan-flush-selftest xcheck-selftest power-ratio-selftest withdrawn-shape-selftest \
  figures-selftest clock-report-selftest

scan-flush-selftest: | $(PLATFORM_DIR)/memories.txt
	python3 scripts/scan_flush.py plant --netlist $(SCAN_NETLIST) --liberty $(TYPICAL_LIBERTY) \
	  --out $(CHECKS_DIR)/planted/scan_flush
	$(call expect_failure,scan-flush SCAN_NETLIST=$(CHECKS_DIR)/planted/scan_flush/planted.v \
	  SCAN_DIR=$(CHECKS_DIR)/planted/scan_flush,$(CHECKS_DIR)/planted/scan_flush/check.log,chain 3: )

xcheck-selftest: $(XCHECK_NETLIST) | $(PLATFORM_DIR)/memories.txt
	python3 scripts/xcheck.py plant --netlist $(XCHECK_NETLIST) --liberty $(TYPICAL_LIBERTY) \
	  --out $(CHECKS_DIR)/planted/xcheck
	$(call expect_failure,xcheck XCHECK_NETLIST=$(CHECKS_DIR)/planted/xcheck/planted.v \
	  XCHECK_DIR=$(CHECKS_DIR)/planted/xcheck/runs,$(CHECKS_DIR)/planted/xcheck/check.log,in_ready unknown)

# Clock gates replaced by buffers break the design, so that copy is held to the gated
# share alone. The ratio is tried on a full-load stretch passed off as the idle one.
power-ratio-selftest: $(POWER_NETLIST) | $(PLATFORM_DIR)/memories.txt
	python3 scripts/power_ratio.py plant --netlist $(POWER_NETLIST) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --macros $(SRAM_MACROS) --out $(CHECKS_DIR)/planted/power_ratio
	if python3 scripts/power_ratio.py share --netlist $(CHECKS_DIR)/planted/power_ratio/planted.v --top $(DESIGN_TOP) \
	  --platform $(PLATFORM_DIR) --macros $(SRAM_MACROS) --out $(CHECKS_DIR)/planted/power_ratio; then \
	  echo "power-ratio: the planted ungated netlist passed" >&2; exit 1; fi
	$(call expect_failure,power-ratio POWER_PLANT=--idle-as-load \
	  POWER_DIR=$(CHECKS_DIR)/planted/power_ratio/runs,$(CHECKS_DIR)/planted/power_ratio/check.log,idle power is)

withdrawn-shape-selftest:
	$(CHECK_PYTHON) scripts/withdrawn_shape.py --selftest

figures-selftest:
	python3 scripts/figures.py --selftest

# The tables' judge on planted rows, then the arrivals script with its SPEF read taken
# out, which leaves the timer without wire loads and must stop.
CLOCK_PLANT_DIR = $(CHECKS_DIR)/planted/clock_report

clock-report-selftest: | $(PLATFORM_DIR)/memories.txt
	python3 scripts/clock_report.py --selftest
	rm -rf $(CLOCK_PLANT_DIR)
	mkdir -p $(CLOCK_PLANT_DIR)
	cp scripts/clock_paths.tcl $(CLOCK_PLANT_DIR)/
	grep -v '^ *read_spef $$out/extracted_' scripts/clock_arrivals.tcl > $(CLOCK_PLANT_DIR)/arrivals_unloaded.tcl
	if PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_CORNER=slow CLOCK_OUT=$(CLOCK_PLANT_DIR) CLOCK_MACROS="$(SRAM_MACROS)" \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF= \
	  openroad -no_init -no_splash -exit $(CLOCK_PLANT_DIR)/arrivals_unloaded.tcl > $(CLOCK_PLANT_DIR)/check.log 2>&1; then \
	  echo "clock-report: the timer without wire loads passed, see $(CLOCK_PLANT_DIR)/check.log" >&2; exit 1; fi
	grep -q 'sampled nets have no wire capacitance' $(CLOCK_PLANT_DIR)/check.log || \
	  { echo "clock-report: failed without naming the missing wire loads, see $(CLOCK_PLANT_DIR)/check.log" >&2; exit 1; }
	@echo "clock-report: fails on the planted fault as it must"
