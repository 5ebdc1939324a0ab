LAYOUT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_FLOW)/..)

# INPUTS
LAYOUT_DESIGN ?= cumbres_cmp
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC ?= $(LAYOUT_ROOT)/constraints/cumbres_cmp_func.sdc
LAYOUT_PLATFORM ?= $(LAYOUT_ROOT)/build/platform
LAYOUT_WORK ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_THREADS ?= 4
CLOCK_CAPTURE_LAG ?= 0.0
export CLOCK_CAPTURE_LAG
CLOCK_PORT_ARRIVAL ?=
export CLOCK_PORT_ARRIVAL
CLOCK_MEAN_OFFSET ?=
export CLOCK_MEAN_OFFSET
CLOCK_MACRO_LEADS ?=
export CLOCK_MACRO_LEADS
CLOCK_CAPTURE_LAGS ?=
export CLOCK_CAPTURE_LAGS
# The core clock's period in the design's functional SDC, for checks that write their own clock.
CORE_PERIOD_NS ?= 10.0
PORT_GATE_LEF ?=
export PORT_GATE_LEF
PICTURE_EXE ?= openroad

LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/$(LAYOUT_DESIGN)/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/ihp-sg13g2/$(LAYOUT_DESIGN)/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/ihp-sg13g2/$(LAYOUT_DESIGN)/base
LAYOUT_STAMPS = $(LAYOUT_WORK)/stamps

include $(LAYOUT_FLOW)/sram.mk
LAYOUT_LEFS = \
  $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef \
  $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(SRAM_MACROS:%=$(LAYOUT_PLATFORM)/lef/%.lef)
LAYOUT_LIBS = \
  $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(SRAM_MACROS:%=$(LAYOUT_PLATFORM)/lib/%_$(corner).lib))

# A design file of another outline names its own floorplan scripts as settings of the flow
# (LAYOUT_SETTINGS, such as MACRO_PLACEMENT_TCL=...), and lists them in LAYOUT_FLOORPLAN_SCRIPTS
# and LAYOUT_CTS_SCRIPTS, so that the stages' keys take their content.
LAYOUT_SETTINGS ?=
LAYOUT_FLOORPLAN_SCRIPTS ?=
LAYOUT_CTS_SCRIPTS ?=
LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(LAYOUT_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/config.mk WORK_HOME=$(LAYOUT_WORK) DESIGN_NAME=$(LAYOUT_DESIGN) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
  NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_SETTINGS)

# STAGE KEYS
# A stage's key is a hash of the previous key, of its own inputs' content and of any settings
# given as the second argument. The key file is rewritten only when the hash changes, so a
# stage reruns only when some content changed.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define write_def
	ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb DEF_FILE=$(LAYOUT_RESULTS)/$(1).def \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
endef

define write_netlist
	ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb VERILOG_FILE=$(LAYOUT_RESULTS)/$(1).v \
	  $(OPENROAD_EXE) -no_init -exit $(LAYOUT_FLOW)/write_netlist.tcl
endef

LAYOUT_TOOL = $(shell command -v $(OPENROAD_EXE))

# Each design file gives the outline that was frozen with its RTL. Without one, floorplan.py sizes
# the outline from the netlist, at the core's width over height FLOORPLAN_ASPECT (3:2 if unset).
FROZEN_OUTLINE ?=
FLOORPLAN_ASPECT ?=

FLOORPLAN_INPUTS = \
  $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(sort $(wildcard $(dir $(LAYOUT_SDC))*.tcl $(LAYOUT_ROOT)/constraints/*.tcl)) \
  $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(LAYOUT_TOOL) \
  $(LAYOUT_FLOW)/config.mk $(LAYOUT_FLOW)/sram.mk $(LAYOUT_FLOW)/floorplan.py $(LAYOUT_FLOW)/tracks.tcl \
  $(LAYOUT_FLOW)/fastroute.tcl $(LAYOUT_FLOW)/find_macro.tcl $(LAYOUT_FLOW)/macros.tcl \
  $(LAYOUT_FLOW)/macro_frame.tcl $(LAYOUT_FLOW)/macros_north.tcl $(LAYOUT_FLOW)/pin_procs.tcl \
  $(LAYOUT_FLOW)/pins.tcl $(LAYOUT_FLOW)/pdn.tcl $(LAYOUT_FLOW)/scan_swap.tcl $(LAYOUT_FLOW)/tie_groups.tcl \
  $(LAYOUT_FLOW)/hooks/post_floorplan.tcl $(LAYOUT_FLOW)/hooks/post_macro_place.tcl \
  $(LAYOUT_FLOW)/hooks/tapcell.tcl $(LAYOUT_FLOW)/hooks/post_pdn.tcl $(LAYOUT_FLOORPLAN_SCRIPTS)
PLACE_INPUTS = $(LAYOUT_STAMPS)/floorplan.key \
  $(LAYOUT_FLOW)/spares.tcl $(LAYOUT_FLOW)/scan_stitch.tcl $(LAYOUT_FLOW)/capture_places.tcl \
  $(LAYOUT_FLOW)/hooks/post_global_place.tcl
CTS_INPUTS = $(LAYOUT_STAMPS)/place.key \
  $(LAYOUT_FLOW)/cts.tcl $(LAYOUT_FLOW)/clock_procs.tcl $(LAYOUT_FLOW)/clock_balance.tcl $(LAYOUT_FLOW)/clock_ports.tcl \
  $(LAYOUT_FLOW)/timing_report.tcl $(LAYOUT_FLOW)/port_buffers.tcl \
  $(LAYOUT_FLOW)/hooks/pre_cts.tcl $(LAYOUT_FLOW)/hooks/post_cts.tcl $(PORT_GATE_LEF) $(LAYOUT_CTS_SCRIPTS)
ROUTE_INPUTS = $(LAYOUT_STAMPS)/cts.key $(LAYOUT_FLOW)/hooks/pre_global_route.tcl \
  $(LAYOUT_FLOW)/hooks/post_global_route.tcl $(LAYOUT_FLOW)/hooks/pre_detail_route.tcl \
  $(LAYOUT_FLOW)/routed_edits.tcl $(LAYOUT_FLOW)/route_repair.tcl
POWER_SIZING_INPUTS = $(LAYOUT_STAMPS)/route.key $(LAYOUT_FLOW)/power_sizing.tcl $(LAYOUT_FLOW)/routed_checks.tcl
# A design file may name a table of port cells to put back at an earlier release's places.
PORT_PLACES ?=
PORT_CLEARANCE ?= 1.0
PORT_PLACES_INPUTS = $(LAYOUT_STAMPS)/power_sizing.key $(if $(PORT_PLACES),$(LAYOUT_FLOW)/port_places.tcl \
  $(LAYOUT_FLOW)/routed_edits.tcl $(LAYOUT_FLOW)/routed_checks.tcl $(PORT_PLACES))
GDS_INPUTS = $(LAYOUT_STAMPS)/port_places.key $(LAYOUT_FLOW)/final_timing.tcl
# The views are made from the routed layout's final stage, or from another one, such as a patch.
LAYOUT_FINAL_KEY ?= $(LAYOUT_STAMPS)/gds.key
LAYOUT_FINAL_DONE ?= $(LAYOUT_STAMPS)/gds.done
VIEWS_INPUTS = $(LAYOUT_FINAL_KEY) $(LAYOUT_SHIFT_SDC) \
  $(LAYOUT_FLOW)/abstract.tcl $(LAYOUT_FLOW)/mode_sdc.tcl $(LAYOUT_FLOW)/timing_view.tcl
ECO_INPUTS = $(LAYOUT_STAMPS)/gds.key $(LAYOUT_FLOW)/eco.tcl $(ECO_EDITS)

.PHONY: floorplan place cts route power-sizing gds views views-check views-check-selftest eco picture picture-final congestion-picture check-floorplan placed-timing layout-force
layout-force:

$(LAYOUT_STAMPS)/floorplan.key: layout-force
	$(call content_key,$(FLOORPLAN_INPUTS),outline $(FROZEN_OUTLINE)$(if $(FLOORPLAN_ASPECT), aspect $(FLOORPLAN_ASPECT))$(if $(LAYOUT_SETTINGS), settings $(LAYOUT_SETTINGS)))
$(LAYOUT_STAMPS)/place.key: $(LAYOUT_STAMPS)/floorplan.key layout-force
	$(call content_key,$(PLACE_INPUTS))
$(LAYOUT_STAMPS)/cts.key: $(LAYOUT_STAMPS)/place.key layout-force
	$(call content_key,$(CTS_INPUTS),capture lag $(CLOCK_CAPTURE_LAG) port arrival $(CLOCK_PORT_ARRIVAL) mean offset $(CLOCK_MEAN_OFFSET)$(if $(CLOCK_MACRO_LEADS), macro leads $(CLOCK_MACRO_LEADS))$(if $(CLOCK_CAPTURE_LAGS), capture lags $(CLOCK_CAPTURE_LAGS)))
$(LAYOUT_STAMPS)/route.key: $(LAYOUT_STAMPS)/cts.key layout-force
	$(call content_key,$(ROUTE_INPUTS))
$(LAYOUT_STAMPS)/power_sizing.key: $(LAYOUT_STAMPS)/route.key layout-force
	$(call content_key,$(POWER_SIZING_INPUTS))
$(LAYOUT_STAMPS)/port_places.key: $(LAYOUT_STAMPS)/power_sizing.key layout-force
	$(call content_key,$(PORT_PLACES_INPUTS),clearance $(if $(PORT_PLACES),$(PORT_CLEARANCE)))
$(LAYOUT_STAMPS)/gds.key: $(LAYOUT_STAMPS)/port_places.key layout-force
	$(call content_key,$(GDS_INPUTS))
$(LAYOUT_STAMPS)/views.key: $(LAYOUT_FINAL_KEY) layout-force
	$(call content_key,$(VIEWS_INPUTS),$(if $(LEF_SYMMETRY),symmetry $(LEF_SYMMETRY)))
$(LAYOUT_STAMPS)/eco.key: $(LAYOUT_STAMPS)/gds.key layout-force
	$(call content_key,$(ECO_INPUTS))

# FLOORPLAN
$(LAYOUT_STAMPS)/floorplan.done: $(LAYOUT_STAMPS)/floorplan.key
	python3 $(LAYOUT_FLOW)/floorplan.py --netlist $(LAYOUT_NETLIST) --lef $(LAYOUT_LEFS) \
	  $(if $(FROZEN_OUTLINE),--die $(FROZEN_OUTLINE)) $(if $(FLOORPLAN_ASPECT),--aspect $(FLOORPLAN_ASPECT)) --mk $(LAYOUT_WORK)/outline.mk --json $(LAYOUT_WORK)/outline.json
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(LAYOUT_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	$(call write_def,2_floorplan)
	touch $@

# PLACEMENT
$(LAYOUT_STAMPS)/place.done: $(LAYOUT_STAMPS)/place.key $(LAYOUT_STAMPS)/floorplan.done
	$(LAYOUT_MAKE) do-place
	$(call write_def,3_place)
	$(call write_netlist,3_place)
	touch $@

# CLOCK TREE
$(LAYOUT_STAMPS)/cts.done: $(LAYOUT_STAMPS)/cts.key $(LAYOUT_STAMPS)/place.done
	$(LAYOUT_MAKE) do-cts
	$(call write_def,4_cts)
	touch $@

# ROUTING
# Detailed routing starts only once the global route has no overflow. One round of repair on
# the extracted parasitics follows it.
$(LAYOUT_STAMPS)/route.done: $(LAYOUT_STAMPS)/route.key $(LAYOUT_STAMPS)/cts.done
	$(LAYOUT_MAKE) do-5_1_grt
	$(if $(LAYOUT_OVERFLOW_CHECK),$(LAYOUT_OVERFLOW_CHECK) $(LAYOUT_LOGS)/5_1_grt.log)
	$(LAYOUT_MAKE) do-5_2_route
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair
	$(LAYOUT_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)
	touch $@

# SIZING FOR POWER
# Cells with setup slack to spare at slow are sized down on the routed layout, and the changed
# nets are routed again. 5_4_power.odb is the start of the final report.
$(LAYOUT_STAMPS)/power_sizing.done: $(LAYOUT_STAMPS)/power_sizing.key $(LAYOUT_STAMPS)/route.done
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/power_sizing.tcl RUN_LOG_NAME_STEM=5_4_power
	touch $@

# PORT CELLS AT AN EARLIER RELEASE'S PLACES
# The cells on the pins that PORT_PLACES lists take the master, place and orientation that an
# earlier release gave them, so that their pins' antenna areas in the LEF stay within that
# release's; the wires near them are routed again. Without a table the stage copies its input.
$(LAYOUT_STAMPS)/port_places.done: $(LAYOUT_STAMPS)/port_places.key $(LAYOUT_STAMPS)/power_sizing.done
ifneq ($(PORT_PLACES),)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/port_places.tcl RUN_LOG_NAME_STEM=5_5_ports \
	  PORT_PLACES=$(abspath $(PORT_PLACES)) PORT_CLEARANCE=$(PORT_CLEARANCE)
else
	cp $(LAYOUT_RESULTS)/5_4_power.odb $(LAYOUT_RESULTS)/5_5_ports.odb
	cp $(LAYOUT_RESULTS)/5_4_power.sdc $(LAYOUT_RESULTS)/5_5_ports.sdc
endif
	touch $@

# FINAL REPORT AND GDS
# The final report writes 6_final.odb, .def, .v and .spef, and KLayout merges the GDS. The
# stage's timing report reads the SPEF at each corner's scale. The port stage's database takes the place
# of the fill stage, which without density fill (USE_FILL) is a copy of 5_route.odb.
$(LAYOUT_STAMPS)/gds.done: $(LAYOUT_STAMPS)/gds.key $(LAYOUT_STAMPS)/port_places.done
	cp $(LAYOUT_RESULTS)/5_5_ports.odb $(LAYOUT_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/5_5_ports.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	$(LAYOUT_MAKE) do-6_final.sdc do-6_report do-gds
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing
	touch $@

# HAND-OFF VIEWS
# Each Liberty view is written in a session that holds only its own corner, because with several
# loaded the fast view gets the slow clock-to-output. The views read the functional SDC without
# its set_driving_cell lines, which name the slow library, and each corner's SPEF at its scale.
LAYOUT_VIEWS = $(LAYOUT_WORK)/views
LAYOUT_SHIFT_SDC ?= $(dir $(LAYOUT_SDC))cumbres_cmp_shift.sdc
VIEW_CORNERS = slow typ fast

$(LAYOUT_STAMPS)/views.done: $(LAYOUT_STAMPS)/views.key $(LAYOUT_FINAL_DONE)
	rm -rf $(LAYOUT_VIEWS)
	mkdir -p $(LAYOUT_VIEWS)
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).v
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract \
	  VIEWS_DIR=$(LAYOUT_VIEWS)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_func \
	  VIEWS_DIR=$(LAYOUT_VIEWS) MODE_NAME=func MODE_SDC=$(LAYOUT_SDC)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_shift \
	  VIEWS_DIR=$(LAYOUT_VIEWS) MODE_NAME=shift MODE_SDC=$(LAYOUT_SHIFT_SDC)
	grep -v '^set_driving_cell' $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)_func.sdc > $(LAYOUT_WORK)/views_func.sdc
	$(foreach corner,$(VIEW_CORNERS), \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/timing_view.tcl RUN_LOG_NAME_STEM=7_lib_$(corner) \
	    CORNERS=$(corner) VIEWS_DIR=$(LAYOUT_VIEWS) VIEWS_SDC=$(LAYOUT_WORK)/views_func.sdc &&) true
	touch $@

# ECO
# The ECO works on a copy of the final database and writes the fill stage of its own variant,
# from which the final report and the GDS are made again. ECO_EDITS names a script of edits;
# without it the round repairs timing on the parasitics that sign-off reads.
ECO_EDITS ?=
LAYOUT_ECO_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/$(LAYOUT_DESIGN)/eco

$(LAYOUT_STAMPS)/eco.done: $(LAYOUT_STAMPS)/eco.key $(LAYOUT_STAMPS)/gds.done
	rm -rf $(LAYOUT_ECO_RESULTS)
	mkdir -p $(LAYOUT_ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_ECO_RESULTS)/6_eco_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_ECO_RESULTS)/6_eco_start.sdc
	cp $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_ECO_RESULTS)/6_eco_start.spef
	$(LAYOUT_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(LAYOUT_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_EDITS=$(ECO_EDITS)
	$(LAYOUT_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	$(LAYOUT_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(LAYOUT_FLOW)/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing
	touch $@

# VIEW CHECKS
# Each view is read back in a session of its own, as the chip will read it: the LEF on a test die
# with the kit's LEFs, each mode's SDC against the mode's own SDC on the final netlist and SPEF, and
# each corner's Liberty cell against the flat timing of that corner. The antenna areas of a few pins
# are counted again from the netlist and the cell LEFs.
VIEWS_CHECK = $(LAYOUT_WORK)/views_check
ANTENNA_COUNT_PINS = in_data[0] ack_data[11] core_clk eg_data[0]
LIBERTY_IN_PIN = in_data[0]
LIBERTY_OUT_PIN = eg_data[0]
LIBERTY_OUT_LOAD = 0.020
VIEWS_CHECK_INPUTS = $(LAYOUT_STAMPS)/views.key $(LAYOUT_ROOT)/constraints/derates.tcl \
  $(LAYOUT_FLOW)/lef_readback.tcl $(LAYOUT_FLOW)/sdc_slack.tcl $(LAYOUT_FLOW)/liberty_compare.tcl \
  $(LAYOUT_ROOT)/scripts/pin_antenna_count.py $(LAYOUT_ROOT)/scripts/netlist.py $(LAYOUT_ROOT)/scripts/view_compare.py \
  $(if $(VIEWS_STACK_CHECK),$(LAYOUT_FLOW)/stack_readback.tcl)

# A cell that the chip stacks in a column of two, the lower copy mirrored north-south (MX), sets
# VIEWS_STACK_CHECK. Its LEF is then read back as such a pair, and every signal pin of both copies
# must be on the pair's outline, none on the edge between them. The script is a key input only
# for such cells, so that the other designs' keys stay as they were.
VIEWS_STACK_CHECK ?=

define stack_readback
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/stack_readback.tcl RUN_LOG_NAME_STEM=$(1) \
	  STACK_DIR=$(2) STACK_LEF=$(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).lef STACK_LOWER_ORIENTATION=$(3)
endef

define sdc_slack
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/sdc_slack.tcl RUN_LOG_NAME_STEM=8_slack_$(notdir $(basename $(2))) \
	  VIEWS_DIR=$(LAYOUT_VIEWS) SLACK_SDC=$(1) SLACK_RESULT=$(2) > /dev/null
endef

define liberty_side
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/liberty_compare.tcl RUN_LOG_NAME_STEM=8_liberty_$(2)_$(1) \
	  CORNERS=$(1) LIBERTY_SIDE=$(2) LIBERTY_FILE=$(or $(3),$(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)_$(1).lib) \
	  LIBERTY_CHECK_DIR=$(VIEWS_CHECK)/liberty LIBERTY_RESULT=$(VIEWS_CHECK)/liberty/$(1)_$(2)$(4).txt \
	  LIBERTY_IN_PIN='$(LIBERTY_IN_PIN)' LIBERTY_OUT_PIN='$(LIBERTY_OUT_PIN)' LIBERTY_OUT_LOAD=$(LIBERTY_OUT_LOAD) \
	  LIBERTY_DERATES=$(LAYOUT_ROOT)/constraints/derates.tcl LIBERTY_CORE_PERIOD=$(CORE_PERIOD_NS) VIEWS_DIR=$(LAYOUT_VIEWS) \
	  VIEWS_SDC=$(LAYOUT_WORK)/views_func.sdc > /dev/null
endef

$(LAYOUT_STAMPS)/views_check.key: $(LAYOUT_STAMPS)/views.key layout-force
	$(call content_key,$(VIEWS_CHECK_INPUTS),core period $(CORE_PERIOD_NS))

$(LAYOUT_STAMPS)/views_check.done: $(LAYOUT_STAMPS)/views_check.key $(LAYOUT_STAMPS)/views.done
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)/readback $(VIEWS_CHECK)/liberty
	python3 $(LAYOUT_ROOT)/scripts/pin_antenna_count.py --lef $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).lef \
	  --netlist $(LAYOUT_RESULTS)/6_final.v --cell-lef $(filter-out %_tech.lef,$(LAYOUT_LEFS)) \
	  --pins $(ANTENNA_COUNT_PINS) | tee $(VIEWS_CHECK)/pin_antenna_count.txt
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/lef_readback.tcl RUN_LOG_NAME_STEM=8_lef_readback \
	  READBACK_DIR=$(VIEWS_CHECK)/readback READBACK_LEF=$(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).lef \
	  READBACK_NETLIST=$(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).v READBACK_DEF=$(LAYOUT_RESULTS)/6_final.def > /dev/null
	cat $(VIEWS_CHECK)/readback/readback.txt
	$(if $(VIEWS_STACK_CHECK),mkdir -p $(VIEWS_CHECK)/stack && \
	  { $(call stack_readback,8_stack_readback,$(VIEWS_CHECK)/stack,MX) > /dev/null || \
	    { cat $(VIEWS_CHECK)/stack/stack.txt || tail -5 $(LAYOUT_LOGS)/8_stack_readback.log; exit 1; }; } && \
	  cat $(VIEWS_CHECK)/stack/stack.txt)
	$(foreach mode,func shift, \
	  $(call sdc_slack,$(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)_$(mode).sdc,$(VIEWS_CHECK)/slack_$(mode)_view.txt) && \
	  $(call sdc_slack,$(dir $(LAYOUT_SDC))cumbres_cmp_$(mode).sdc,$(VIEWS_CHECK)/slack_$(mode)_mode.txt) && \
	  python3 $(LAYOUT_ROOT)/scripts/view_compare.py sdc --mode $(mode) --sdc $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)_$(mode).sdc \
	    --view $(VIEWS_CHECK)/slack_$(mode)_view.txt --reference $(VIEWS_CHECK)/slack_$(mode)_mode.txt \
	    $(if $(filter func,$(mode)),--flow-report $(LAYOUT_REPORTS)/6_final_timing.rpt) \
	    --record $(VIEWS_CHECK)/sdc_$(mode).txt &&) true
	$(foreach corner,$(VIEW_CORNERS),$(call liberty_side,$(corner),flat) && $(call liberty_side,$(corner),model) &&) true
	python3 $(LAYOUT_ROOT)/scripts/view_compare.py liberty --record $(VIEWS_CHECK)/liberty.txt \
	  --flat $(VIEW_CORNERS:%=$(VIEWS_CHECK)/liberty/%_flat.txt) --model $(VIEW_CORNERS:%=$(VIEWS_CHECK)/liberty/%_model.txt)
	touch $@

# PLANTED FAULTS IN THE VIEWS
# Each view check must fail on a view with a known fault, and the antenna data must stop on a cell
# LEF without the data or with a layer the technology lacks.
VIEWS_PLANTED = $(LAYOUT_WORK)/views_planted
PLANT_CELL = sg13g2_buf_1

define expect_view_failure
	if $(1) > $(2) 2>&1; then echo "$(3): the planted fault passed, see $(2)" >&2; exit 1; fi
	grep -q -- '$(4)' $(2) || { echo "$(3): failed without naming the planted fault, see $(2)" >&2; exit 1; }
	@echo "$(3): fails on the planted fault as it must"
endef

planted_antenna = $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=9_planted_$(1) \
  VIEWS_DIR=$(VIEWS_PLANTED) PIN_ANTENNA_REPORT=$(VIEWS_PLANTED)/$(1).rpt \
  ANTENNA_LEFS="$(VIEWS_PLANTED)/$(1).lef $(SRAM_MACROS:%=$(LAYOUT_PLATFORM)/lef/%.lef)"

views-check-selftest: $(LAYOUT_STAMPS)/views_check.done
	rm -rf $(VIEWS_PLANTED)
	mkdir -p $(VIEWS_PLANTED)/liberty
	awk '/^MACRO /{ macro = $$2 } /^  PIN /{ pin = $$2 } !(macro == "$(PLANT_CELL)" && pin == "A" && /ANTENNA/)' \
	  $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef > $(VIEWS_PLANTED)/no_model.lef
	awk '/^MACRO /{ macro = $$2 } /^  PIN /{ pin = $$2 } macro == "$(PLANT_CELL)" && pin == "A" && /ANTENNA/ { sub(/Metal1/, "Metal9") } 1' \
	  $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef > $(VIEWS_PLANTED)/unknown_layer.lef
	$(call expect_view_failure,$(call planted_antenna,no_model),$(VIEWS_PLANTED)/no_model.log,antenna model,$(PLANT_CELL)/A)
	$(call expect_view_failure,$(call planted_antenna,unknown_layer),$(VIEWS_PLANTED)/unknown_layer.log,antenna layer,Metal9)
	python3 $(LAYOUT_ROOT)/scripts/pin_antenna_count.py --selftest --lef $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).lef \
	  --netlist $(LAYOUT_RESULTS)/6_final.v --cell-lef $(filter-out %_tech.lef,$(LAYOUT_LEFS)) --pins $(ANTENNA_COUNT_PINS)
	awk '/^  PIN /{ pin = $$2 } /LAYER TopMetal1/{ sub(/TopMetal1/, "Metal5") } \
	  pin == "$(LIBERTY_IN_PIN)" && $$1 == "RECT" && !moved { $$2 += 5; $$4 += 5; moved = 1 } 1' \
	  $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).lef > $(VIEWS_PLANTED)/$(LAYOUT_DESIGN).lef
	mkdir -p $(VIEWS_PLANTED)/readback
	$(call expect_view_failure,$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/lef_readback.tcl RUN_LOG_NAME_STEM=9_planted_readback \
	  READBACK_DIR=$(VIEWS_PLANTED)/readback READBACK_LEF=$(VIEWS_PLANTED)/$(LAYOUT_DESIGN).lef \
	  READBACK_NETLIST=$(LAYOUT_VIEWS)/$(LAYOUT_DESIGN).v READBACK_DEF=$(LAYOUT_RESULTS)/6_final.def, \
	  $(VIEWS_PLANTED)/readback.log,lef read-back,touches no edge)
	grep -q 'VDD has a shape on Metal5' $(VIEWS_PLANTED)/readback.log
	$(if $(VIEWS_STACK_CHECK),mkdir -p $(VIEWS_PLANTED)/stack)
	$(if $(VIEWS_STACK_CHECK),$(call expect_view_failure,$(call stack_readback,9_planted_stack,$(VIEWS_PLANTED)/stack,R0), \
	  $(VIEWS_PLANTED)/stack.log,stack read-back,lower copy core_clk))
	{ cat $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(VIEWS_PLANTED)/sourcing.sdc
	$(call expect_view_failure,python3 $(LAYOUT_ROOT)/scripts/view_compare.py sdc --mode func --sdc $(VIEWS_PLANTED)/sourcing.sdc \
	  --view $(VIEWS_CHECK)/slack_func_view.txt --reference $(VIEWS_CHECK)/slack_func_mode.txt \
	  --record $(VIEWS_PLANTED)/sdc_sourcing.txt,$(VIEWS_PLANTED)/sdc_sourcing.log,sdc sourcing,not self-contained)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)_func.sdc > $(VIEWS_PLANTED)/unreferenced.sdc
	$(call sdc_slack,$(VIEWS_PLANTED)/unreferenced.sdc,$(VIEWS_PLANTED)/slack_unreferenced.txt)
	$(call expect_view_failure,python3 $(LAYOUT_ROOT)/scripts/view_compare.py sdc --mode func --sdc $(VIEWS_PLANTED)/unreferenced.sdc \
	  --view $(VIEWS_PLANTED)/slack_unreferenced.txt --reference $(VIEWS_CHECK)/slack_func_mode.txt \
	  --record $(VIEWS_PLANTED)/sdc_unreferenced.txt,$(VIEWS_PLANTED)/sdc_unreferenced.log,sdc reference pins,input_)
	$(call liberty_side,slow,model,$(LAYOUT_VIEWS)/$(LAYOUT_DESIGN)_fast.lib,_planted)
	$(call expect_view_failure,python3 $(LAYOUT_ROOT)/scripts/view_compare.py liberty --record $(VIEWS_PLANTED)/liberty.txt \
	  --flat $(VIEWS_CHECK)/liberty/slow_flat.txt --model $(VIEWS_CHECK)/liberty/slow_model_planted.txt, \
	  $(VIEWS_PLANTED)/liberty.log,liberty corners,the model is)

floorplan: $(LAYOUT_STAMPS)/floorplan.done
place: $(LAYOUT_STAMPS)/place.done
cts: $(LAYOUT_STAMPS)/cts.done
route: $(LAYOUT_STAMPS)/route.done
power-sizing: $(LAYOUT_STAMPS)/power_sizing.done
gds: $(LAYOUT_STAMPS)/gds.done
views: $(LAYOUT_STAMPS)/views.done
views-check: $(LAYOUT_STAMPS)/views_check.done
eco: $(LAYOUT_STAMPS)/eco.done

# PICTURE OF THE PLACED BLOCK
picture: $(LAYOUT_STAMPS)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/3_place.def \
	  PICTURE_PNG=$(LAYOUT_REPORTS)/3_place.png \
	  $(PICTURE_EXE) -no_init -exit $(LAYOUT_FLOW)/picture.tcl

# PICTURE OF THE ROUTED BLOCK
picture-final: $(LAYOUT_STAMPS)/gds.done
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  PICTURE_PNG=$(LAYOUT_REPORTS)/6_final.png \
	  $(PICTURE_EXE) -no_init -exit $(LAYOUT_FLOW)/picture.tcl

# CONGESTION PICTURE
# A heat map of the open layout tool's own global route of the clocked placement, or with
# CONGESTION_STAGE=3_place of the placement before any tree.
CONGESTION_STAGE ?= 4_cts
congestion-picture: $(LAYOUT_STAMPS)/$(if $(filter 3_place,$(CONGESTION_STAGE)),place,cts).done
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/$(CONGESTION_STAGE).def \
	  TRACKS_TCL=$(LAYOUT_FLOW)/tracks.tcl PICTURE_PNG=$(LAYOUT_REPORTS)/$(CONGESTION_STAGE)_congestion.png \
	  $(PICTURE_EXE) -no_init -exit $(LAYOUT_FLOW)/congestion_picture.tcl

# SLACK AT PLACEMENT BY UNIT AND PATH CLASS
# Setup slack at slow on the placement's estimated wires, with the macros' planned lead as ideal
# latency, grouped by unit and by the registers at both ends. The worst path of each class is
# written in full beside the table.
PLACED_SLACK_MAX ?= 0.5
PLACED_MACRO_LEAD ?= 1.0
# With PLACED_REPAIR=1 the same table after the tree stage's kind of repair (buffers and sizes).
PLACED_REPAIR ?= 0
PLACED_TIMING = $(LAYOUT_REPORTS)/3_placed_timing$(if $(filter 1,$(PLACED_REPAIR)),_repaired)

placed-timing: $(LAYOUT_STAMPS)/place.done
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing \
	  PLACED_TIMING_TSV=$(PLACED_TIMING).tsv PLACED_SLACK_MAX=$(PLACED_SLACK_MAX) \
	  PLACED_MACRO_LEAD=$(PLACED_MACRO_LEAD) PLACED_REPAIR=$(PLACED_REPAIR) > /dev/null
	python3 $(LAYOUT_ROOT)/scripts/slack_classes.py $(PLACED_TIMING).tsv --ends $(PLACED_TIMING)_ends.txt > /dev/null
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_paths \
	  PLACED_TIMING_TSV=$(PLACED_TIMING).tsv PLACED_SLACK_MAX=$(PLACED_SLACK_MAX) \
	  PLACED_MACRO_LEAD=$(PLACED_MACRO_LEAD) PLACED_PATH_ENDS=$(PLACED_TIMING)_ends.txt \
	  PLACED_PATHS_RPT=$(PLACED_TIMING)_paths.rpt PLACED_REPAIR=$(PLACED_REPAIR) > /dev/null
	python3 $(LAYOUT_ROOT)/scripts/slack_classes.py $(PLACED_TIMING).tsv | tee $(PLACED_TIMING).txt

# GLOBAL ROUTE OF THE PLACEMENT
# The first judge of a floorplan beside the slack above: the overflow table of a global route of the
# placement, before any tree, and the congestion report. The picture is congestion-picture's.
PLACED_ROUTE = $(LAYOUT_REPORTS)/3_placed_route
.PHONY: placed-route

placed-route: $(LAYOUT_STAMPS)/place.done
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/placed_route.tcl RUN_LOG_NAME_STEM=3_placed_route \
	  PLACED_ROUTE_REPORT=$(PLACED_ROUTE)_congestion.rpt > $(PLACED_ROUTE).log 2>&1 || { tail -20 $(PLACED_ROUTE).log; exit 1; }
	{ sed -n '/Final congestion report/,/^Total /p' $(PLACED_ROUTE).log; grep 'GRT-9011\|GRT-0018' $(PLACED_ROUTE).log; } \
	  | tee $(PLACED_ROUTE).txt
	grep -q '^Total ' $(PLACED_ROUTE).txt || { echo "placed-route: no overflow table in $(PLACED_ROUTE).log" >&2; exit 1; }
	awk '/^Total / { if ($$NF != 0) { print "placed-route: " $$NF " overflow in the global route of the placement"; exit 1 } }' \
	  $(PLACED_ROUTE).txt >&2

# SLACK OF THE ROUTED LAYOUT BY UNIT AND PATH CLASS
# Setup at slow and hold at fast on the flow's final extraction, a session each, grouped as at
# placement: endpoints under FINAL_SETUP_MAX (setup) and FINAL_HOLD_MAX (hold). A measurement for
# the run records beside sign-off's timing, which judges.
FINAL_SETUP_MAX ?= 2.0
FINAL_HOLD_MAX ?= 0.2
FINAL_TIMING = $(LAYOUT_REPORTS)/6_final_classes
.PHONY: final-timing

final-timing: $(LAYOUT_STAMPS)/gds.done
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/final_classes.tcl RUN_LOG_NAME_STEM=6_classes_setup \
	  FINAL_CORNER=slow FINAL_PATH_DELAY=max FINAL_SLACK_MAX=$(FINAL_SETUP_MAX) FINAL_TIMING_TSV=$(FINAL_TIMING)_setup.tsv > /dev/null
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/final_classes.tcl RUN_LOG_NAME_STEM=6_classes_hold \
	  FINAL_CORNER=fast FINAL_PATH_DELAY=min FINAL_SLACK_MAX=$(FINAL_HOLD_MAX) FINAL_TIMING_TSV=$(FINAL_TIMING)_hold.tsv > /dev/null
	python3 $(LAYOUT_ROOT)/scripts/slack_classes.py $(FINAL_TIMING)_setup.tsv --margin $(FINAL_SETUP_MAX) > $(FINAL_TIMING)_setup.txt
	python3 $(LAYOUT_ROOT)/scripts/slack_classes.py $(FINAL_TIMING)_hold.tsv --margin $(FINAL_HOLD_MAX) > $(FINAL_TIMING)_hold.txt
	@head -20 $(FINAL_TIMING)_setup.txt; head -20 $(FINAL_TIMING)_hold.txt

# FLOORPLAN AND SCAN CHECK
# The check holds the layout to the landscape floorplan of the base and the grades, unless the
# design file names another (CHECK_FLOORPLAN_STYLE := portrait).
CHECK_FLOORPLAN_STYLE ?=
check-floorplan: $(LAYOUT_STAMPS)/place.done
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --selftest \
	  $(if $(CHECK_FLOORPLAN_STYLE),--floorplan $(CHECK_FLOORPLAN_STYLE)) \
	  --def $(LAYOUT_RESULTS)/3_place.def --lef $(LAYOUT_LEFS) --config $(LAYOUT_FLOW)/config.mk \
	  $(if $(FROZEN_OUTLINE),--outline $(FROZEN_OUTLINE)) \
	  --scripts $(wildcard $(LAYOUT_FLOW)/*.tcl $(LAYOUT_FLOW)/hooks/*.tcl) \
	  $(sort $(LAYOUT_FLOORPLAN_SCRIPTS) $(LAYOUT_CTS_SCRIPTS))
