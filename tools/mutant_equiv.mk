# MUTANTS EQUIVALENT AT THE PORTS
# A mutant that no bench run sees at the ports is checked against the design's synthesized netlist
# by the equivalence rule of tools.mk: a pass proves that the mutant changes nothing at the ports.
# Each mutant is a patch in tb/mutants, applied to copies of the RTL in the build folder. The
# netlist is copied too, so that the equivalence rule does not synthesize the mutant.
MUTANT_DIR = $(BUILD_DIR)/mutants

.PHONY: mutant-equiv-selftest

mutant-equiv-%: tb/mutants/%.patch $(SYNTH_NETLIST)
	rm -rf $(MUTANT_DIR)/$* $(MUTANT_DIR)/$*_equiv
	mkdir -p $(MUTANT_DIR)/$*
	cp --parents $(RTL_FILES) $(MUTANT_DIR)/$*/
	patch -d $(MUTANT_DIR)/$* -p1 < $<
	cp $(SYNTH_NETLIST) $(MUTANT_DIR)/$*/netlist.v
	$(MAKE) --no-print-directory equiv RTL_FILES="$(addprefix $(MUTANT_DIR)/$*/,$(RTL_FILES))" \
	  EQUIV_NETLIST=$(MUTANT_DIR)/$*/netlist.v EQUIV_DIR=$(MUTANT_DIR)/$*_equiv

# The check must find the control mutant different at ack_ready, not only stop without an answer.
mutant-equiv-selftest: tb/mutants/ack_ready_drops.patch $(SYNTH_NETLIST)
	mkdir -p $(MUTANT_DIR)
	if $(MAKE) --no-print-directory mutant-equiv-ack_ready_drops > $(MUTANT_DIR)/ack_ready_drops.log 2>&1; then \
	  echo "mutant-equiv-selftest: the control mutant passed as equivalent" >&2; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_DIR)/ack_ready_drops_equiv/eqcheck.out \
	  && grep -q "Found difference for PO: ack_ready" $(MUTANT_DIR)/ack_ready_drops_equiv/eqcheck.out \
	  || { echo "mutant-equiv-selftest: no difference found at ack_ready, see $(MUTANT_DIR)/ack_ready_drops_equiv" >&2; exit 1; }
	@echo "mutant-equiv-selftest: the control mutant differs at ack_ready, as it must"
