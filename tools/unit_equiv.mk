# A UNIT REWRITTEN FOR TIMING, PROVED EQUAL TO ITS EARLIER FORM
# make unit-equiv-NAME proves rtl/NAME.sv, a unit of one file that needs no package, equal at its
# ports to the same file at commit UNIT_EQUIV_BASE (release 2.0 by default): the earlier file is
# the reference, and this commit's file is synthesized as the candidate. Only exit 0 of the checker
# passes; an undecided proof fails. make unit-equiv-selftest plants a changed polynomial bit in the
# CRC and requires the checker to find it different.
UNIT_EQUIV_BASE ?= $(RELEASE_2_0)
UNIT_EQUIV_DIR = $(BUILD_DIR)/unit_equiv
UNIT_EQUIV_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNIT_EQUIV_NEW ?=

.PHONY: unit-equiv-selftest

unit-equiv-%: | $(PLATFORM_DIR)/memories.txt
	rm -rf $(UNIT_EQUIV_DIR)/$*
	mkdir -p $(UNIT_EQUIV_DIR)/$*/in
	git show $(UNIT_EQUIV_BASE):rtl/$*.sv > $(UNIT_EQUIV_DIR)/$*/earlier.sv
	cp $(or $(UNIT_EQUIV_NEW),rtl/$*.sv) $(UNIT_EQUIV_DIR)/$*/current.sv
	gatesyn ref --top $* --lib $(UNIT_EQUIV_LIB) -o $(UNIT_EQUIV_DIR)/$*/in/golden.v \
	  $(UNIT_EQUIV_DIR)/$*/earlier.sv > $(UNIT_EQUIV_DIR)/$*/golden.log 2>&1 \
	  || { tail -20 $(UNIT_EQUIV_DIR)/$*/golden.log; exit 1; }
	gatesyn --top $* --lib $(UNIT_EQUIV_LIB) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --same-polarity \
	  --threads $(THREADS) -o $(UNIT_EQUIV_DIR)/$*/in/candidate.v $(UNIT_EQUIV_DIR)/$*/current.sv \
	  > $(UNIT_EQUIV_DIR)/$*/candidate.log 2>&1 || { tail -20 $(UNIT_EQUIV_DIR)/$*/candidate.log; exit 1; }
	sed -e 's|@TOP@|$*|' -e 's|@LIBERTY@|$(realpath $(UNIT_EQUIV_LIB))|' -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv/unit_job.yaml.in > $(UNIT_EQUIV_DIR)/$*/job.yaml
	cd $$(realpath $(UNIT_EQUIV_DIR)/$*) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -h "Verdict" eqcheck.out; echo "unit-equiv: $*: FAIL, see $(UNIT_EQUIV_DIR)/$*/eqcheck.out" >&2; exit 1; }
	grep -h "Verdict" $(UNIT_EQUIV_DIR)/$*/eqcheck.out
	@echo "unit-equiv: $* equal to its form at $(UNIT_EQUIV_BASE)"

unit-equiv-selftest: | $(PLATFORM_DIR)/memories.txt
	mkdir -p $(UNIT_EQUIV_DIR)/planted
	sed 's/32'"'"'hEDB8_8320/32'"'"'hEDB8_8321/' rtl/cmp_crc64.sv > $(UNIT_EQUIV_DIR)/planted/cmp_crc64.sv
	! cmp -s rtl/cmp_crc64.sv $(UNIT_EQUIV_DIR)/planted/cmp_crc64.sv \
	  || { echo "unit-equiv-selftest: the polynomial was not found in rtl/cmp_crc64.sv" >&2; exit 1; }
	if $(MAKE) --no-print-directory unit-equiv-cmp_crc64 UNIT_EQUIV_NEW=$(UNIT_EQUIV_DIR)/planted/cmp_crc64.sv \
	  > $(UNIT_EQUIV_DIR)/planted/check.log 2>&1; then \
	  echo "unit-equiv-selftest: the changed polynomial passed as equal" >&2; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT" $(UNIT_EQUIV_DIR)/cmp_crc64/eqcheck.out \
	  || { echo "unit-equiv-selftest: the checker did not find the change, see $(UNIT_EQUIV_DIR)/cmp_crc64/eqcheck.out" >&2; exit 1; }
	@echo "unit-equiv-selftest: the changed polynomial is found different, as it must"
