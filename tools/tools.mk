# SYNTHESIS
# The design file sets the synthesis effort (SYNTH_EFFORT: low, medium, high or max).
SYNTH_EFFORT ?= medium

# The raw netlist has the test enables of inferred clock gates tied low.
# gate_test_enable.tcl moves them to scan_en and checks every gate.
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256 | $(PLATFORM_DIR)/memories.txt
	$(if $(filter file,$(origin RTL_FILES)),python3 flow/design_files.py --check)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(Warning|Note: \[(SEQ-011|FLOW-040)\])" $(SYNTH_DIR)/synth.log || true
	tclsh tools/gate_test_enable.tcl $(SYNTH_DIR)/$(DESIGN_TOP).raw.v $@

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. Scan outputs are taken off
# both sides, and scan_en is held at 0.
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_WALL_S ?= 3600

$(EQUIV_DIR)/passed: $(STAMPS)/$(notdir $(EQUIV_DIR)).sha256 | $(PLATFORM_DIR)/memories.txt
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	platform=$$(realpath $(PLATFORM_DIR)); \
	libs="$$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$(sed "s|.*|$$platform/lib/&_slow_1p08V_125C.lib|" $$platform/memories.txt)"; \
	gatesyn ref --top $(DESIGN_TOP) $$(printf -- '--lib %s ' $$libs) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/golden.v $(RTL_FILES) > $(EQUIV_DIR)/golden.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/golden.log; exit 1; }; \
	python3 tools/equiv/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/candidate.v --top $(DESIGN_TOP) --port scan_out; \
	sed -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e "s|@LIBERTY@|$$(echo $$libs | sed 's/ /, /g')|" \
	    -e "s|@HINTS@|$(if $(EQUIV_HINTS),$$(realpath $(EQUIV_HINTS)))|" \
	    -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/equiv/job.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -h "Verdict" eqcheck.out; echo "equivalence: FAIL, see $(EQUIV_DIR)/eqcheck.out" >&2; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out
	touch $@
include tools/sim.mk

# LAYOUT
# The flow's OpenROAD is laypnr.
export OPENROAD_EXE ?= $(shell command -v laypnr)

# laypnr ends a global route without an error while gcell edges carry more than their derated
# capacity, as long as raw tracks remain, and says so as GRT-9010. The route stage fails when
# that message follows the last global_route of the log, so that detailed routing starts only
# without overflow.
LAYOUT_OVERFLOW_CHECK = awk '/^global_route/ { over = "" } /GRT-9010/ { over = $$0 } \
  END { if (over != "") { print "global route overflow: " over; exit 1 } }'
