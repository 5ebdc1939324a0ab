# UNIT BENCHES
# make -f tools/unit.mk unit-NAME [DESIGN=cumbres_cmp_w256] runs tb/unit/NAME.sv, whose top is NAME,
# on the RTL and the defines of one design, so each bench runs at that design's window. The log goes
# to UNIT_DIR, and a run passes only when the simulator exits 0 and the log ends in BENCH PASS.
ifndef DESIGN_JSON
SHELL := bash
DESIGN ?= cumbres_cmp
include designs/$(DESIGN).mk
endif

UNIT_RTL := $(shell python3 flow/design_files.py --design $(DESIGN_JSON) --print rtl)
UNIT_DEFINES := $(shell python3 flow/design_files.py --design $(DESIGN_JSON) --print defines)
UNIT_PACKAGES := $(wildcard tb/unit/*_pkg.sv)
UNIT_DIR ?= $(DESIGN_BUILD)/unit
UNIT_THREADS ?= $(or $(THREADS),4)

ifeq ($(strip $(UNIT_RTL)),)
$(error unit: no RTL files listed in $(DESIGN_JSON))
endif

# KIT MODELS
# Only the memory shapes that the RTL names, each with the behavioural core that it is built on.
UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MACROS := $(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $(UNIT_RTL)))
UNIT_MODELS := \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(UNIT_MACROS:%=$(UNIT_KIT)/sg13g2_sram/verilog/%.v) \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

UNIT_SIM = poppy sim --seed 1 --threads $(UNIT_THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
  $(addprefix +define+,$(UNIT_DEFINES)) $(addprefix -v ,$(UNIT_MODELS))

FORCE:

unit-%: tb/unit/%.sv FORCE
	@mkdir -p $(UNIT_DIR)
	set -o pipefail; $(UNIT_SIM) $(UNIT_RTL) $(UNIT_PACKAGES) $< --top $* 2>&1 | tee $(UNIT_DIR)/$*.log
	@tail -n 1 $(UNIT_DIR)/$*.log | grep -qx 'BENCH PASS' \
	  || { echo "$*: FAIL at $(DESIGN), $(UNIT_DIR)/$*.log does not end in BENCH PASS" >&2; exit 1; }
	@echo "$*: PASS at $(DESIGN)"
