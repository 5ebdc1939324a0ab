SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4

# DESIGNS
# Both designs build from the same sources. DESIGN names the design file in designs/, which gives
# the top, the design JSON with its defines, the build folder and the outline.
DESIGN ?= cumbres_cmp
include designs/$(DESIGN).mk

# SOURCES
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 flow/design_files.py --print rtl)
endif
RTL_DEFINES := $(shell python3 flow/design_files.py --design $(DESIGN_JSON) --print defines)
BENCH_DEFINES := $(shell python3 flow/design_files.py --design $(DESIGN_JSON) --print bench-defines)
# A design file of another speed grade names its own SDC files.
SDC_FUNC ?= constraints/cumbres_cmp_func.sdc
SDC_SHIFT ?= constraints/cumbres_cmp_shift.sdc
CONSTRAINTS := $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/*.tcl)

# BUILD FOLDERS
# build/ is a link to a cache folder, and nothing under it is committed.
BUILD_DIR ?= $(DESIGN_BUILD)
PLATFORM_DIR := $(CURDIR)/build/platform
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
EQUIV_DIR ?= $(BUILD_DIR)/equiv
STAMPS := $(BUILD_DIR)/stamps

.PHONY: all platform files synth count equiv equiv-placed bench bench-quality model-tests fault-benches early signoff model ci clean FORCE

all: count equiv

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that
# changes. Stages depend on stamps, so they rerun on new content, never on a
# new date alone.
define update_stamp
@mkdir -p $(@D)
@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# KIT
KIT_FILES := $(shell find $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram -type f)
PLATFORM_STAMP := build/stamps/platform.sha256

$(PLATFORM_STAMP): flow/kit/setup_platform.py $(KIT_FILES) FORCE
	$(update_stamp)

$(PLATFORM_DIR)/memories.txt: $(PLATFORM_STAMP)
	python3 flow/kit/setup_platform.py --out $(PLATFORM_DIR)

platform: $(PLATFORM_DIR)/memories.txt
	python3 flow/kit/setup_platform.py --out $(PLATFORM_DIR) --check

# DESIGN FILE LISTS
files:
	python3 flow/design_files.py

# SYNTHESIS
$(STAMPS)/synth.sha256: $(RTL_FILES) $(DESIGN_JSON) designs/$(DESIGN).mk $(CONSTRAINTS) tools/synth.tcl tools/gate_test_enable.tcl $(PLATFORM_STAMP) FORCE
	$(update_stamp)

synth: $(SYNTH_NETLIST)

# Logic cells as sign-off counts them: standard cells but buffers and ties.
count: $(SYNTH_NETLIST)
	@awk '$$1 ~ /^sg13g2_/ { cells++; if ($$1 ~ /^sg13g2_(buf_[0-9]+|tiehi|tielo)$$/) aside++ } \
	      $$1 ~ /^RM_IHPSG13_/ { macros++ } \
	      END { printf "$(DESIGN_TOP): %d logic cells (%d cells, of which %d buffers and ties), %d macros\n", \
	            cells - aside, cells, aside, macros }' $<

# EQUIVALENCE
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

$(STAMPS)/$(notdir $(EQUIV_DIR)).sha256: $(EQUIV_NETLIST) $(RTL_FILES) $(DESIGN_JSON) tools/equiv/job.yaml.in tools/equiv/drop_ports.py $(PLATFORM_STAMP) FORCE
	$(update_stamp)

equiv: $(EQUIV_DIR)/passed

# The last netlist of the placement flow, with its scan chains, against the RTL.
equiv-placed: place
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_HINTS= EQUIV_DIR=$(BUILD_DIR)/equiv_placed

include tools/tools.mk
include tools/mutant_equiv.mk
include tools/unit_equiv.mk

# LAYOUT
# flow/flow.mk builds floorplan, place, cts, route and gds from the
# synthesized netlist and the platform copy.
LAYOUT_DESIGN := $(DESIGN_TOP)
LAYOUT_NETLIST := $(abspath $(SYNTH_NETLIST))
LAYOUT_SDC := $(abspath $(SDC_FUNC))
LAYOUT_WORK ?= $(abspath $(BUILD_DIR))/layout
include flow/flow.mk

PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def
PLACED_NETLIST := $(LAYOUT_RESULTS)/3_place.v
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS := $(LAYOUT_RESULTS)/6_final.gds

$(LAYOUT_STAMPS)/floorplan.key: $(SYNTH_NETLIST) | $(PLATFORM_DIR)/memories.txt

# RELEASE 1.2
# A metal-only patch on the release 1.1 layout, which eco/eco.mk rebuilds from its commit.
include eco/eco.mk

# The patch's LEF against release 1.1's.
include scripts/lef_compare.mk

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD_DIR)/signoff/bench

# The bench again, with its coverage and the mutants drawn over the RTL.
bench-quality:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/quality

model-tests:
	python3 -m pytest -q model/tests

# Unit benches of the held answer word across a core reset, periodic data in the match search, a
# repeat that the reads following the decision loop must carry, and repeats across the lanes' hash
# rows, on the design's RTL.
FAULT_BENCHES := cmp_ring_reset_answer_tb cmp_period_ratio_tb cmp_match_follow_tb cmp_hash_rows_tb

fault-benches:
	$(foreach bench,$(FAULT_BENCHES),$(MAKE) --no-print-directory -f tools/unit.mk unit-$(bench) DESIGN=$(DESIGN) UNIT_DIR=$(BUILD_DIR)/unit &&) true

# The placed design once the flow has one, else the synthesized netlist.
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(THREADS) --out $(BUILD_DIR)/signoff/early

# The whole sign-off, then the project's own checks. Both run, and either one failing fails.
# SIGNOFF_FLAGS passes options such as --record or --release.
SIGNOFF_FLAGS ?=

# The design file names the layout that sign-off judges (SIGNOFF_LAYOUT) and the folder that the
# own checks read (SIGNOFF_LAYOUT_WORK).
signoff: synth $(SIGNOFF_LAYOUT)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks LAYOUT_WORK=$(SIGNOFF_LAYOUT_WORK) || status=1; \
	exit $$status

# PROTOCOL MODELS
model:
	@if [ -f model/murphi/Makefile ]; then $(MAKE) -C model/murphi; \
	elif [ -f model/murphi/run.sh ]; then sh model/murphi/run.sh; \
	else echo "model: model/murphi has neither a Makefile nor run.sh" >&2; exit 1; fi

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them. The steps run in
# three lanes side by side, each lane in order, so that CI takes three times THREADS cores. Every step
# that synthesizes, places or proves in this checkout rewrites the shared kit stamp, so all of them
# stand in one lane to avoid two makes racing on it. The two benches with coverage and mutants are the
# longest steps and take a lane each.
CI_LANES := flow quality w256
CI_LANE_flow := model-tests fault-benches place check-floorplan equiv-placed early mutant-equiv-candidate_carry \
  mutant-equiv-selftest s125-check-floorplan s125-bench release-2.3-check-floorplan p125-check-floorplan \
  p125-placed-route
CI_LANE_quality := bench-quality
CI_LANE_w256 := w256-bench-quality
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_LOGS := build/ci

# The derivative's, the S125 grade's and the portrait derivative's steps, each in its own build folder.
w256-%:
	$(MAKE) --no-print-directory DESIGN=cumbres_cmp_w256 $*

s125-%:
	$(MAKE) --no-print-directory DESIGN=cumbres_cmp_s125 $*

p125-%:
	$(MAKE) --no-print-directory DESIGN=cumbres_cmp_p125 $*

# RELEASE 2.0 AT ITS COMMIT
# The S125 grade's RTL changes are shared, and with them the derivative no longer fits its frozen
# outline at this commit. Release 2.0 is built from its own commit, in a folder of its own.
RELEASE_2_0 := 8233c27bf85d139845583a9a8c419c9944d4249a
RELEASE_2_0_DIR := $(abspath build)/release_2_0

release-2.0-%:
	rm -rf $(RELEASE_2_0_DIR)
	mkdir -p $(RELEASE_2_0_DIR)
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)
	env -u LAYOUT_WORK -u DESIGN -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS \
	  $(MAKE) --no-print-directory -C $(RELEASE_2_0_DIR) DESIGN=cumbres_cmp_w256 THREADS=$(THREADS) $*

# RELEASES 2.1, 2.2 AND 2.3
# Release 2.0's commit with a patch, laid out and signed off in a folder of its own. Release 2.1's
# patch holds the two mends of the shared RTL (the answer word's own clock gate and the match search's
# read of a new string), their benches and their planted faults. Release 2.2's holds these and the
# match search's reads after a string at the length maximum. Release 2.3's holds release 2.1's and
# the match search's period register and copy 1's read for the step after a new far string, which
# take the place of release 2.2's hold, with their benches and faults. The library check reads the
# base's views from this checkout's grade (make DESIGN=cumbres_cmp_s125 views).
RELEASE_2_1_PATCH := $(CURDIR)/designs/cumbres_cmp_w256_2_1.patch
RELEASE_2_1_DIR := $(abspath build)/release_2_1
RELEASE_2_2_PATCH := $(CURDIR)/designs/cumbres_cmp_w256_2_2.patch
RELEASE_2_2_DIR := $(abspath build)/release_2_2
RELEASE_2_3_PATCH := $(CURDIR)/designs/cumbres_cmp_w256_2_3.patch
RELEASE_2_3_DIR := $(abspath build)/release_2_3

# $(call release_from_2_0,FOLDER,PATCH) in the recipe of a pattern rule, whose stem is the target.
define release_from_2_0
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(RELEASE_2_0) | tar -x -C $(1)
	patch -s -p1 -d $(1) < $(2)
	env -u LAYOUT_WORK -u DESIGN -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS \
	  $(MAKE) --no-print-directory -C $(1) DESIGN=cumbres_cmp_w256 THREADS=$(THREADS) \
	  LIBRARY_BASE_VIEWS=$(CURDIR)/build/s125/layout/views $*
endef

release-2.1-%:
	$(call release_from_2_0,$(RELEASE_2_1_DIR),$(RELEASE_2_1_PATCH))

release-2.2-%:
	$(call release_from_2_0,$(RELEASE_2_2_DIR),$(RELEASE_2_2_PATCH))

release-2.3-%:
	$(call release_from_2_0,$(RELEASE_2_3_DIR),$(RELEASE_2_3_PATCH))

# RELEASE 3.0 AT ITS COMMIT
# Release 3.1 is compared with release 3.0's layout and views (LEF antenna values, power of the second
# workload case), which are built from the commit titled "Release 3.0", in a folder of their own, with
# release 1.2's LEF from this checkout's build for the port buffers.
RELEASE_3_0 := 33091d359c7644c9b008e6f4d96ec5a190ef81e4
RELEASE_3_0_DIR := $(abspath build)/release_3_0

release-3.0-%: release-1.2
	rm -rf $(RELEASE_3_0_DIR)
	mkdir -p $(RELEASE_3_0_DIR)
	git archive $(RELEASE_3_0) | tar -x -C $(RELEASE_3_0_DIR)
	env -u LAYOUT_WORK -u DESIGN -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS \
	  $(MAKE) --no-print-directory -C $(RELEASE_3_0_DIR) DESIGN=cumbres_cmp_s125 THREADS=$(THREADS) \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) PORT_GATE_LEF=$(RELEASE_1_2_VIEWS)/cumbres_cmp.lef $*

# A lane writes each step's log and its status with the seconds taken. The logs are printed in lane
# order once every lane is done.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	$(foreach lane,$(CI_LANES),( for step in $(CI_LANE_$(lane)); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then status=passed; else status=failed; fi; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$step.status; \
	  echo "ci: $(lane): $$step $$(cat $(CI_LOGS)/$$step.status) s"; \
	done ) & ) wait; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_LOGS)/$$step.log || true; \
	  if [ "$$(cut -d' ' -f1 $(CI_LOGS)/$$step.status 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: seconds by step:$$(for step in $(CI_STEPS); do printf ' %s %s' $$step "$$(cut -d' ' -f2 $(CI_LOGS)/$$step.status)"; done)"; \
	if [ -n "$$failures" ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD_DIR)/equiv_placed $(STAMPS)

# OWN CHECKS
include scripts/checks.mk

# POWER OF A BENCH WINDOW
include scripts/case_power.mk

# BOTH CELLS IN ONE CHIP LIBRARY
include scripts/library_check.mk

# A SPEED GRADE AS A DROP-IN FOR RELEASE 1.2
include scripts/dropin.mk
