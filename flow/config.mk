export PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PROJECT_FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = cumbres_cmp
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/platform
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/cumbres_cmp.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cumbres_cmp_func.sdc

# The flow unsets SDC_FILE after synthesis. The hooks read the constraints under this name.
export PROJECT_SDC = $(SDC_FILE)

# MEMORIES
include $(PROJECT_FLOW_DIR)/sram.mk
export ADDITIONAL_LEFS = $(SRAM_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export ADDITIONAL_GDS = $(SRAM_MACROS:%=$(PLATFORM_DIR)/gds/%.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAM_MACROS:%=$(PLATFORM_DIR)/lib/%_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_MACROS:%=$(PLATFORM_DIR)/lib/%_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(SRAM_MACROS:%=$(PLATFORM_DIR)/lib/%_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
OUTLINE_FILE ?= $(WORK_HOME)/outline.mk
ifeq ($(wildcard $(OUTLINE_FILE)),)
  $(error $(OUTLINE_FILE) is missing: flow/floorplan.py writes it from the netlist)
endif
include $(OUTLINE_FILE)

export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/hooks/post_floorplan.tcl

# The macros are placed by script, and the macro placer only passes over them. Without a
# halo of its own it adds no soft blockages, which would cover the channel mouths.
export MACRO_PLACE_HALO = 0 0
export MACRO_HALO = 10
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW_DIR)/hooks/post_macro_place.tcl
export TAPCELL_TCL = $(PROJECT_FLOW_DIR)/hooks/tapcell.tcl

export PDN_TCL = $(PROJECT_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/hooks/post_pdn.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/hooks/post_global_place.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# The replay capture flops' clock after the common target, in ns at slow. A design file of a
# faster grade sets it.
export CLOCK_CAPTURE_LAG ?= 0.0
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/hooks/post_cts.tcl

# The SRAM inputs need this much hold margin in the flow to pass at sign-off.
export HOLD_SLACK_MARGIN = 0.1

# Sign-off extracts the slow corner with 12% more capacitance than the flow's rules give. The deep
# window paths lost 0.5 ns to that and to extraction, and routed nets came out up to 10% above
# their estimates, so repairs keep setup slack and capacitance in hand for both.
export SETUP_SLACK_MARGIN = 0.6
export CAP_MARGIN = 25
# Slews read about 12% slower at sign-off for the same reason, on the long scan enable nets too.
export SLEW_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/hooks/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/hooks/pre_detail_route.tcl

# Fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Sign-off reads IHP's extraction rules at nominal and scales capacitance by these factors. The
# repair after routing, the final timing report and the views read the SPEF the same way.
export SPEF_SCALES = slow 1.12 typ 1 fast 0.88
