# A UNIT REWRITTEN FOR TIMING, PROVED EQUAL TO ITS EARLIER FORM
# make unit-equiv-NAME proves the module NAME equal at its ports to the same module at commit
# UNIT_EQUIV_BASE (release 3.0 by default; UNIT_EQUIV_BASE=$(RELEASE_2_0) for the S125 grade's rewrites): the files at that commit are the reference, and this
# commit's files are synthesized as the candidate. A unit reads rtl/NAME.sv, or the files that
# UNIT_FILES_NAME lists, package first; a unit with registers names its clock in UNIT_CLOCK_NAME,
# and is then compared from its reset (rst_n, or the inputs that UNIT_RESET_NAME lists, held low for
# two ticks) on both sides. UNIT_OPTIONS_NAME adds one line to the checker's job. Several clocks
# (a unit's gated branches of core_clk) turn the checker's control rule off. The compressor and the
# replay side are the units to prove: the match unit alone is not equal with free inputs (its lane-1
# continuation address takes the lane-0 position as even, as the framer gives it), and the replay
# window's and manager's ports changed.
# Only exit 0 of the checker passes; an undecided proof fails. make unit-equiv-selftest plants a
# changed polynomial bit in the CRC and requires the checker to find it different.
UNIT_EQUIV_BASE ?= $(RELEASE_3_0)
UNIT_EQUIV_DIR = $(BUILD_DIR)/unit_equiv
UNIT_EQUIV_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNIT_EQUIV_LIBS = $(UNIT_EQUIV_LIB) $(SRAM_MACROS:%=$(PLATFORM_DIR)/lib/%_slow_1p08V_125C.lib)
UNIT_EQUIV_NEW ?=
UNIT_FILES_cmp_packer = rtl/cmp_pkg.sv rtl/cmp_packer.sv
UNIT_CLOCK_cmp_packer = clk
UNIT_FILES_cmp_framer = rtl/cmp_pkg.sv rtl/cmp_framer.sv
UNIT_CLOCK_cmp_framer = clk
UNIT_CLOCK_cmp_match_near = clk
UNIT_FILES_cmp_compressor = $(RTL_FILES)
UNIT_CLOCK_cmp_compressor = clk
UNIT_FILES_cmp_replay = $(RTL_FILES)
UNIT_CLOCK_cmp_replay = clk_rep clk_ack clk
# Release 3.1's register enables. The window's own ports changed (ack_pending), so it is
# compared inside the manager, and the counters, whose ports changed too, inside the ring
# group, whose clock gates the checker takes as enables.
UNIT_FILES_cmp_replay_manager = rtl/cmp_pkg.sv rtl/cmp_replay_thermo.sv rtl/cmp_replay_first.sv \
  rtl/cmp_replay_window.sv rtl/cmp_replay_manager.sv
UNIT_CLOCK_cmp_replay_manager = clk
UNIT_FILES_cmp_rtx_timer = rtl/cmp_pkg.sv rtl/cmp_rtx_timer.sv
UNIT_CLOCK_cmp_rtx_timer = clk
UNIT_FILES_cmp_ring = rtl/cmp_pkg.sv rtl/cmp_clock_gate.sv rtl/cmp_sync.sv rtl/cmp_ring_slave.sv \
  rtl/cmp_ring_cross.sv rtl/cmp_regfile.sv rtl/cmp_counters.sv rtl/cmp_ring.sv
UNIT_CLOCK_cmp_ring = ring_clk core_clk
UNIT_RESET_cmp_ring = rst_ring_n rst_core_n
UNIT_OPTIONS_cmp_ring = clock_gates: as_enables
comma := ,
space := $(subst ,, )
unit_files = $(or $(UNIT_FILES_$(1)),rtl/$(1).sv)
unit_resets = $(subst =0,: 0,$(subst $(space),$(comma)$(space),$(patsubst %,%=0,$(or $(UNIT_RESET_$(1)),rst_n))))

.PHONY: unit-equiv-selftest unit-lockstep-selftest

unit-equiv-%: | $(PLATFORM_DIR)/memories.txt
	rm -rf $(UNIT_EQUIV_DIR)/$*
	mkdir -p $(UNIT_EQUIV_DIR)/$*/in
	mkdir -p $(UNIT_EQUIV_DIR)/$*/earlier $(UNIT_EQUIV_DIR)/$*/current
	$(foreach file,$(call unit_files,$*),git show $(UNIT_EQUIV_BASE):$(file) > $(UNIT_EQUIV_DIR)/$*/earlier/$(notdir $(file)) &&) true
	cp $(call unit_files,$*) $(UNIT_EQUIV_DIR)/$*/current/
	$(if $(UNIT_EQUIV_NEW),cp $(UNIT_EQUIV_NEW) $(UNIT_EQUIV_DIR)/$*/current/$*.sv)
	gatesyn ref --top $* $(addprefix --lib ,$(UNIT_EQUIV_LIBS)) -o $(UNIT_EQUIV_DIR)/$*/in/golden.v \
	  $(addprefix $(UNIT_EQUIV_DIR)/$*/earlier/,$(notdir $(call unit_files,$*))) > $(UNIT_EQUIV_DIR)/$*/golden.log 2>&1 \
	  || { tail -20 $(UNIT_EQUIV_DIR)/$*/golden.log; exit 1; }
	gatesyn --top $* $(addprefix --lib ,$(UNIT_EQUIV_LIBS)) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --same-polarity \
	  --threads $(THREADS) -o $(UNIT_EQUIV_DIR)/$*/in/candidate.v \
	  $(addprefix $(UNIT_EQUIV_DIR)/$*/current/,$(notdir $(call unit_files,$*))) \
	  > $(UNIT_EQUIV_DIR)/$*/candidate.log 2>&1 || { tail -20 $(UNIT_EQUIV_DIR)/$*/candidate.log; exit 1; }
	sed -e 's|@TOP@|$*|' -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(realpath $(UNIT_EQUIV_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@MODE@|$(if $(UNIT_CLOCK_$*),reset,replace)|' \
	    tools/equiv/unit_job.yaml.in > $(UNIT_EQUIV_DIR)/$*/job.yaml
	$(if $(UNIT_CLOCK_$*),printf 'clock: [$(subst $(space),$(comma)$(space),$(strip $(UNIT_CLOCK_$*)))]\nreset: {$(call unit_resets,$*)}\nreset_cycles: 2\n' >> $(UNIT_EQUIV_DIR)/$*/job.yaml)
	$(if $(UNIT_OPTIONS_$*),echo '$(UNIT_OPTIONS_$*)' >> $(UNIT_EQUIV_DIR)/$*/job.yaml)
	$(if $(word 2,$(UNIT_CLOCK_$*)),echo 'control_rule: off' >> $(UNIT_EQUIV_DIR)/$*/job.yaml)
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

# LOCKSTEP WITH THE EARLIER FORM
# make unit-lockstep-NAME simulates tb/unit/NAME_lockstep_tb.sv with this commit's files of the
# unit and those at UNIT_EQUIV_BASE, whose modules and package take the suffix _earlier, once for
# each seed of LOCKSTEP_SEEDS. It passes only where every run ends in BENCH PASS. It covers a
# change that the checker finds different at a macro pin while no port of the unit changes.
# make unit-lockstep-selftest plants a continuation that never reads history copy 1, which the
# bench must find different.
LOCKSTEP_FILES_cmp_compressor = rtl/cmp_pkg.sv rtl/cmp_sram_2p_512x32.sv rtl/cmp_sram_2p_512x16.sv rtl/cmp_hash.sv \
  rtl/cmp_framer.sv rtl/cmp_match_near.sv rtl/cmp_match_decide.sv rtl/cmp_match.sv rtl/cmp_packer.sv rtl/cmp_compressor.sv
LOCKSTEP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LOCKSTEP_MODELS = $(LOCKSTEP_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(LOCKSTEP_KIT)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(LOCKSTEP_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_PLANT ?=
lockstep_dir = $(UNIT_EQUIV_DIR)/lockstep_$(1)

unit-lockstep-%:
	rm -rf $(call lockstep_dir,$*)
	mkdir -p $(call lockstep_dir,$*)/earlier $(call lockstep_dir,$*)/current
	$(foreach file,$(LOCKSTEP_FILES_$*),git show $(UNIT_EQUIV_BASE):$(file) > $(call lockstep_dir,$*)/earlier/$(notdir $(file)) &&) true
	cp $(LOCKSTEP_FILES_$*) $(call lockstep_dir,$*)/current/
	$(if $(LOCKSTEP_PLANT),cp $(LOCKSTEP_PLANT) $(call lockstep_dir,$*)/current/)
	cd $(call lockstep_dir,$*)/earlier && names=$$(sed -n 's/^\(module\|package\) \([A-Za-z0-9_]*\).*/\2/p' *.sv | paste -sd '|') \
	  && test -n "$$names" && sed -E -i "s/\b($$names)\b/\1_earlier/g" *.sv
	$(foreach seed,$(LOCKSTEP_SEEDS),poppy sim --seed $(seed) --threads $(THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
	  $(addprefix +define+,$(RTL_DEFINES)) $(addprefix -v ,$(LOCKSTEP_MODELS)) \
	  $(foreach side,current earlier,$(addprefix $(call lockstep_dir,$*)/$(side)/,$(notdir $(LOCKSTEP_FILES_$*)))) \
	  tb/unit/$*_lockstep_tb.sv --top $*_lockstep_tb > $(call lockstep_dir,$*)/seed_$(seed).log 2>&1 \
	  && tail -n 1 $(call lockstep_dir,$*)/seed_$(seed).log | grep -qx 'BENCH PASS' \
	  || { grep -h "^lockstep" $(call lockstep_dir,$*)/seed_$(seed).log; \
	       echo "unit-lockstep: $*: FAIL at seed $(seed), see $(call lockstep_dir,$*)/seed_$(seed).log" >&2; exit 1; }; \
	  grep -h "^lockstep" $(call lockstep_dir,$*)/seed_$(seed).log;)
	@echo "unit-lockstep: $* runs in step with its form at $(UNIT_EQUIV_BASE)"

unit-lockstep-selftest:
	mkdir -p $(UNIT_EQUIV_DIR)/lockstep_planted
	sed "s/continuation_next_word = addr1\[1:0\] == 2'd0;/continuation_next_word = 1'b0;/" rtl/cmp_match.sv \
	  > $(UNIT_EQUIV_DIR)/lockstep_planted/cmp_match.sv
	! cmp -s rtl/cmp_match.sv $(UNIT_EQUIV_DIR)/lockstep_planted/cmp_match.sv \
	  || { echo "unit-lockstep-selftest: the copy 1 read term was not found in rtl/cmp_match.sv" >&2; exit 1; }
	if $(MAKE) --no-print-directory unit-lockstep-cmp_compressor LOCKSTEP_SEEDS=1 \
	  LOCKSTEP_PLANT=$(UNIT_EQUIV_DIR)/lockstep_planted/cmp_match.sv > $(UNIT_EQUIV_DIR)/lockstep_planted/check.log 2>&1; then \
	  echo "unit-lockstep-selftest: the planted read passed in step" >&2; exit 1; fi
	grep -q "cycles differ" $(call lockstep_dir,cmp_compressor)/seed_1.log \
	  || { echo "unit-lockstep-selftest: the bench did not find a difference, see $(call lockstep_dir,cmp_compressor)/seed_1.log" >&2; exit 1; }
	@echo "unit-lockstep-selftest: the planted read is found different, as it must"
