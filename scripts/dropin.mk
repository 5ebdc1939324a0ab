# DROP-IN FOR RELEASE 1.2
# A speed grade takes release 1.2's place in the chip's floorplan. Release 1.2 is built by the base's
# own rules in the base's build folder, the metal-only patch on the release 1.1 rebuild, with its
# views. Its DEF is the start of sign-off's frozen check, and its LEF is compared with the grade's.
RELEASE_1_2_VIEWS := $(CURDIR)/build/layout_patch/views
DROPIN_DIR = $(CHECKS_DIR)/dropin

# The base's make starts without the caller's settings, as in the library check.
DROPIN_MAKE = env -u LAYOUT_WORK -u DESIGN -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory

.PHONY: release-1.2 dropin-lef-compare dropin-lef-compare-selftest

release-1.2:
	$(DROPIN_MAKE) DESIGN=cumbres_cmp THREADS=$(THREADS) patch-views

# The grade's port buffers are sized to release 1.2's pin antenna data, so its clock tree stage
# needs release 1.2's LEF.
ifneq ($(PORT_GATE_LEF),)
$(PORT_GATE_LEF):
	$(DROPIN_MAKE) DESIGN=cumbres_cmp THREADS=$(THREADS) patch-views

$(LAYOUT_STAMPS)/cts.key: | $(PORT_GATE_LEF)
endif

# The grade's LEF must equal release 1.2's but for the obstruction shapes inside the cell, the supply
# pins' place in the pin order (release 1.2's patch writes them first), and antenna values that
# cannot make a chip net worse: partial areas no larger and gate and diffusion areas no smaller.
dropin-lef-compare: release-1.2 views
	mkdir -p $(DROPIN_DIR)
	python3 scripts/lef_compare.py --old $(RELEASE_1_2_VIEWS)/cumbres_cmp.lef --new $(LAYOUT_WORK)/views/$(DESIGN_TOP).lef \
	  --allow supply-order obstructions antenna-not-worse --record $(DROPIN_DIR)/lef_compare.txt

dropin-lef-compare-selftest: release-1.2
	python3 scripts/lef_compare.py --selftest --old $(RELEASE_1_2_VIEWS)/cumbres_cmp.lef --scratch $(DROPIN_DIR)/selftest

# DROP-IN FOR RELEASE 3.0
# A chip built with release 3.0 has checked its nets against release 3.0's partial areas, so the
# grade's partial areas may reach the larger of release 1.2's and release 3.0's. Gate and diffusion
# areas still count from release 1.2. RELEASE_3_0_LEF can name a prepared copy of release 3.0's LEF,
# and DROPIN_LEF with DROPIN_VIEWS empty compares another LEF as it stands.
RELEASE_3_0_BUILT_LEF := $(RELEASE_3_0_DIR)/build/s125/layout/views/cumbres_cmp.lef
RELEASE_3_0_LEF ?= $(RELEASE_3_0_BUILT_LEF)
DROPIN_LEF ?= $(LAYOUT_WORK)/views/$(DESIGN_TOP).lef
DROPIN_VIEWS ?= views
DROPIN_LEF_3_0 = python3 scripts/lef_compare.py --old $(RELEASE_1_2_VIEWS)/cumbres_cmp.lef --bound $(RELEASE_3_0_LEF) \
  --new $(DROPIN_LEF)

.PHONY: dropin-lef-compare-3.0 dropin-lef-compare-3.0-selftest

# Release 3.0 is built from its commit only where its LEF is missing.
$(RELEASE_3_0_BUILT_LEF):
	$(MAKE) --no-print-directory release-3.0-views

dropin-lef-compare-3.0: release-1.2 $(DROPIN_VIEWS) | $(RELEASE_3_0_LEF)
	mkdir -p $(DROPIN_DIR)
	$(DROPIN_LEF_3_0) --record $(DROPIN_DIR)/lef_compare_3_0.txt

# The self-test plants its faults into copies of release 3.0's LEF, which passes the comparison by
# its construction (its partial areas are the bound, and its gate and diffusion areas are release
# 1.2's or larger), so that its result does not hang on whether the grade's own LEF passes.
dropin-lef-compare-3.0-selftest: release-1.2 | $(RELEASE_3_0_LEF)
	python3 scripts/lef_compare.py --old $(RELEASE_1_2_VIEWS)/cumbres_cmp.lef --bound $(RELEASE_3_0_LEF) \
	  --new $(RELEASE_3_0_LEF) --selftest --scratch $(DROPIN_DIR)/selftest_3_0
