# RELEASE 1.1 VIEWS
# The release 1.1 rebuild stops at the GDS, so its LEF is made here by the views rule of flow.mk,
# in a folder of its own that holds copies of the rebuild's final results.
LEF_COMPARE_WORK ?= $(abspath $(BUILD_DIR))/release_1_1_views
LEF_COMPARE_RESULTS = $(LEF_COMPARE_WORK)/results/ihp-sg13g2/$(LAYOUT_DESIGN)/base
LEF_COMPARE_STAMPS = $(LEF_COMPARE_WORK)/stamps
LEF_COMPARE_FINAL = $(addprefix $(BASE_RESULTS)/,6_final.odb 6_final.v 6_final.spef 6_final.gds)

.PHONY: release-1.1-views lef-compare lef-compare-selftest

$(LEF_COMPARE_STAMPS)/final.key: layout-force | $(BASE_DIR)/built
	$(call content_key,$(LEF_COMPARE_FINAL) $(BASE_DIR)/build/layout/outline.mk)

$(LEF_COMPARE_STAMPS)/final.done: $(LEF_COMPARE_STAMPS)/final.key
	rm -rf $(LEF_COMPARE_RESULTS)
	mkdir -p $(LEF_COMPARE_RESULTS)
	cp $(BASE_DIR)/build/layout/outline.mk $(LEF_COMPARE_WORK)/outline.mk
	cp $(LEF_COMPARE_FINAL) $(LEF_COMPARE_RESULTS)/
	touch $@

release-1.1-views: $(LEF_COMPARE_STAMPS)/final.done
	$(MAKE) --no-print-directory views LAYOUT_WORK=$(LEF_COMPARE_WORK) \
	  LAYOUT_FINAL_KEY=$(LEF_COMPARE_STAMPS)/final.key LAYOUT_FINAL_DONE=$(LEF_COMPARE_STAMPS)/final.done \
	  LAYOUT_THREADS=8

# LEF AGAINST RELEASE 1.1
# The patch's LEF must equal release 1.1's but for the place of the supply pins in the pin order.
# LEF_COMPARE_NEW_VIEWS is the target that makes the new LEF; left empty, the LEF is compared as
# it stands.
LEF_COMPARE_OLD = $(LEF_COMPARE_WORK)/views/$(LAYOUT_DESIGN).lef
LEF_COMPARE_NEW ?= $(PATCH_WORK)/views/$(LAYOUT_DESIGN).lef
LEF_COMPARE_NEW_VIEWS ?= patch-views

lef-compare: release-1.1-views $(LEF_COMPARE_NEW_VIEWS)
	python3 scripts/lef_compare.py --old $(LEF_COMPARE_OLD) --new $(LEF_COMPARE_NEW) --allow supply-order \
	  --record $(LEF_COMPARE_WORK)/lef_compare.txt

# The comparison must fail on copies of the new LEF with a pin moved, an antenna area changed, an
# obstruction removed and a pin dropped.
lef-compare-selftest: $(LEF_COMPARE_NEW_VIEWS)
	python3 scripts/lef_compare.py --selftest --old $(LEF_COMPARE_NEW) --scratch $(LEF_COMPARE_WORK)/selftest
