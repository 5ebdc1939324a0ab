# RELEASE 1.1 LAYOUT
# The start of the metal-only patch, rebuilt from the release 1.1 commit in a folder of its own
# with eight layout threads. The DEF is pinned by its hash, taken from a rebuild whose cell area
# (664,654.64 um2) and wire length (2,752,572 um) equal those of the release 1.1 layout in
# runs/signoff.csv. The build stops if the DEF differs.
RELEASE_1_1 := 1a27de1b124e784633d8a511ee295f5c9ed34cab
RELEASE_1_1_DEF_SHA256 := 18ea449fdbe9f44dd2dd985c116e0d1c825e4339f263626ce47cd5d63e73604b
BASE_DIR := $(abspath $(BUILD_DIR))/release_1_1
BASE_RESULTS := $(BASE_DIR)/build/layout/results/ihp-sg13g2/cumbres_cmp/base

$(BASE_DIR)/built:
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(BASE_DIR)
	$(MAKE) -C $(BASE_DIR) --no-print-directory LAYOUT_THREADS=8 THREADS=$(THREADS) gds
	echo "$(RELEASE_1_1_DEF_SHA256)  $(BASE_RESULTS)/6_final.def" | sha256sum --check --quiet \
	  || { echo "release-1.1: the rebuilt DEF is not the release 1.1 DEF" >&2; exit 1; }
	touch $@

# METAL-ONLY PATCH
# patch.tcl connects the spare cells, route.tcl routes the touched nets alone in a scratch
# session, and splice.py puts their wires into the patched DEF. The result is the fill stage of
# a flow folder of its own, from which the final report, the GDS and the views are made.
PATCH_WORK := $(abspath $(BUILD_DIR))/layout_patch
PATCH_RESULTS := $(PATCH_WORK)/results/ihp-sg13g2/cumbres_cmp/base
PATCH_LOGS := $(PATCH_WORK)/logs/ihp-sg13g2/cumbres_cmp/base
PATCH_SCRATCH := $(PATCH_WORK)/eco
PATCH_STAMPS := $(PATCH_WORK)/stamps
PATCH_INPUTS := $(BASE_RESULTS)/6_final.def eco/patch.tcl eco/route.tcl eco/splice.py eco/load.tcl \
  $(LAYOUT_FLOW)/final_timing.tcl $(LAYOUT_TOOL)
PATCH_MAKE = $(MAKE) --no-print-directory -C $(PATCH_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/config.mk WORK_HOME=$(PATCH_WORK) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) SDC_FILE=$(LAYOUT_SDC) NUM_CORES=8
PATCH_ENV = ECO_START_ODB=$(BASE_RESULTS)/6_final.odb \
  ECO_TOUCHED_NETS=$(PATCH_SCRATCH)/touched.txt \
  ECO_PATCHED_ODB=$(PATCH_SCRATCH)/1_patched.odb ECO_PATCHED_DEF=$(PATCH_SCRATCH)/1_patched.def \
  ECO_ROUTE_DRC=$(PATCH_SCRATCH)/2_route_drc.rpt ECO_ROUTED_DEF=$(PATCH_SCRATCH)/2_routed.def \
  ECO_SPLICED_DEF=$(PATCH_SCRATCH)/3_spliced.def ECO_FILL_ODB=$(PATCH_RESULTS)/6_1_fill.odb

.PHONY: release-1.1 patch patch-views patch-views-check patch-selftest mask-xor mask-xor-selftest patch-picture

$(PATCH_STAMPS)/patch.key: layout-force | $(BASE_DIR)/built
	$(call content_key,$(PATCH_INPUTS))

$(PATCH_STAMPS)/patch.done: $(PATCH_STAMPS)/patch.key | $(PLATFORM_DIR)/memories.txt
	rm -rf $(PATCH_RESULTS) $(PATCH_LOGS) $(PATCH_SCRATCH) $(PATCH_WORK)/objects $(PATCH_WORK)/reports
	mkdir -p $(PATCH_RESULTS) $(PATCH_SCRATCH)
	cp $(BASE_DIR)/build/layout/outline.mk $(PATCH_WORK)/outline.mk
	cp $(BASE_RESULTS)/2_floorplan.def $(BASE_RESULTS)/6_final.def $(PATCH_SCRATCH)/
	cp $(BASE_RESULTS)/2_floorplan.def $(PATCH_RESULTS)/
	cp $(BASE_RESULTS)/6_final.sdc $(PATCH_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(PATCH_RESULTS)/6_final.sdc
	$(PATCH_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=6_eco_patch $(PATCH_ENV)
	$(PATCH_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=6_eco_route $(PATCH_ENV)
	python3 eco/splice.py --patched $(PATCH_SCRATCH)/1_patched.def --routed $(PATCH_SCRATCH)/2_routed.def \
	  --start $(PATCH_SCRATCH)/6_final.def --touched $(PATCH_SCRATCH)/touched.txt --output $(PATCH_SCRATCH)/3_spliced.def
	$(PATCH_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/load.tcl RUN_LOG_NAME_STEM=6_eco_load $(PATCH_ENV)
	$(PATCH_MAKE) do-6_report do-gds
	$(PATCH_MAKE) run RUN_SCRIPT=$(LAYOUT_FLOW)/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing
	touch $@

release-1.1: $(BASE_DIR)/built
patch: $(PATCH_STAMPS)/patch.done

# The views and their checks of the patched layout, by the rules of flow.mk in the patch's folder.
PATCH_VIEWS_ARGS = LAYOUT_WORK=$(PATCH_WORK) LAYOUT_FINAL_KEY=$(PATCH_STAMPS)/patch.key \
  LAYOUT_FINAL_DONE=$(PATCH_STAMPS)/patch.done LAYOUT_THREADS=8

patch-views: patch
	$(MAKE) --no-print-directory views $(PATCH_VIEWS_ARGS)

patch-views-check: patch-views
	$(MAKE) --no-print-directory views-check $(PATCH_VIEWS_ARGS)

# The splice must stop on a held net's wire changed, a touched net left unrouted and a cell moved.
patch-selftest: patch
	python3 eco/splice.py --patched $(PATCH_SCRATCH)/1_patched.def --routed $(PATCH_SCRATCH)/2_routed.def \
	  --start $(PATCH_SCRATCH)/6_final.def --touched $(PATCH_SCRATCH)/touched.txt --selftest

# MASKS
# A layer-by-layer XOR of the release 1.1 and release 1.2 GDS. Every base layer and the masks
# from Via4 up must be equal, and the record lists the layers that changed.
mask-xor: patch
	$(CHECK_PYTHON) scripts/gds_xor.py --old $(BASE_RESULTS)/6_final.gds --new $(PATCH_RESULTS)/6_final.gds \
	  --held base Via4 Metal5 TopVia1 TopMetal1 --threads 4 --record $(PATCH_WORK)/masks.txt

# The XOR must fail on a copy of release 1.1 with one cell moved.
mask-xor-selftest: release-1.1
	$(CHECK_PYTHON) scripts/gds_xor.py --selftest --old $(BASE_RESULTS)/6_final.gds --scratch $(PATCH_WORK)/xor_selftest --threads 4

# PICTURE OF THE PATCHED LAYOUT
patch-picture: patch
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(PATCH_RESULTS)/6_final.def \
	  PICTURE_PNG=$(PATCH_WORK)/reports/ihp-sg13g2/cumbres_cmp/base/6_final.png \
	  $(PICTURE_EXE) -no_init -exit $(LAYOUT_FLOW)/picture.tcl
