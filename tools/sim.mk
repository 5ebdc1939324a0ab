# SIMULATION FOR THE OWN CHECKS
# Cells and SRAMs are the kit's Verilog, the SRAMs as the platform copy holds them and with
# FUNCTIONAL set. Netlists start from X and run without specify blocks.
SIM_CELLS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAMS = \
  $(SRAM_MACROS:%=$(PLATFORM_DIR)/verilog/%.v) \
  $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PLATFORM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_THREADS ?= $(THREADS)
# The design's defines and its bench's, as sign-off gives them.
SIM_UNIT = poppy sim --seed 1 --threads $(SIM_THREADS) $(addprefix -D,$(sort $(RTL_DEFINES) $(BENCH_DEFINES)))
SIM_DESIGN = $(SIM_UNIT) -nospecify -DFUNCTIONAL $(addprefix -v ,$(SIM_CELLS) $(SIM_SRAMS))

# Netlists run with the RTL package, which the benches read for the design's window.
SIM_PACKAGE = rtl/cmp_pkg.sv

# A run leaves NAME.log and NAME.status, and the check's script judges both.
# $(1) command, $(2) sources, $(3) tops, $(4) plusargs, $(5) NAME with its folder
define simulate
status=0; $(1) $(2) $(addprefix --top ,$(3)) $(4) > $(5).log 2>&1 || status=$$?; echo $$status > $(5).status
endef

.PHONY: sim-scan-flush sim-xcheck-rtl sim-xcheck-gates sim-power-plain sim-power-windows sim-figures
.PHONY: sim-case-plain sim-case-dump sim-case-rtl

# SCAN SHIFT
sim-scan-flush: scan-flush-bench
	$(call simulate,$(SIM_DESIGN),$(SCAN_NETLIST) $(SCAN_DIR)/cmp_scan_flush_tb.sv,cmp_scan_flush_tb,,$(SCAN_DIR)/flush)

# UNKNOWNS AFTER RESET
sim-xcheck-rtl: xcheck-inputs
	$(call simulate,$(SIM_DESIGN),$(RTL_FILES) $(XCHECK_BENCH),cmp_xcheck_tb,,$(XCHECK_DIR)/rtl)

sim-xcheck-gates: xcheck-inputs
	$(call simulate,$(SIM_DESIGN),$(SIM_PACKAGE) $(XCHECK_NETLIST) $(XCHECK_BENCH),cmp_xcheck_tb,,$(XCHECK_DIR)/gates)

# WORKLOAD ACTIVITY
# The plain run gives the window bounds, and one more run for each window dumps its activity.
sim-power-plain: power-ratio-inputs
	$(call simulate,$(SIM_DESIGN),$(SIM_PACKAGE) $(POWER_NETLIST) $(BENCH_FILES),cumbres_cmp_tb,+test=workload $(BENCH_CLOCK_ARGS),$(POWER_DIR)/plain)

sim-power-windows: power-ratio-windows
	$(foreach window,load idle,$(call simulate,$(SIM_DESIGN),$(SIM_PACKAGE) $(POWER_NETLIST) $(BENCH_FILES) \
	  $(POWER_DIR)/cmp_activity_window.sv,cumbres_cmp_tb cmp_activity_window, \
	  +test=workload $(BENCH_CLOCK_ARGS) $$(cat $(POWER_DIR)/$(window).plusargs),$(POWER_DIR)/$(window));)

# BENCH FIGURES
sim-figures: figures-inputs
	$(call simulate,$(SIM_DESIGN),$(RTL_FILES) $(BENCH_FILES),cumbres_cmp_tb,+test=workload $(BENCH_CLOCK_ARGS),$(FIGURES_DIR)/workload)
	$(call simulate,$(SIM_UNIT),-f $(REPLAY_READ_FILES),cmp_replay_read_tb,,$(FIGURES_DIR)/replay_read)

# POWER OF A BENCH WINDOW
# The plain run gives the window, and a second run from the same seed dumps its activity and counts
# the macros' clock edges.
sim-case-plain: case-power-inputs
	$(call simulate,$(SIM_DESIGN),$(SIM_PACKAGE) $(CASE_NETLIST) $(CASE_BENCH),$(CASE_TOP),$(CASE_ARGS) $(CASE_EXTRA_ARGS),$(CASE_DIR)/plain)

sim-case-dump: case-power-window
	$(call simulate,$(SIM_DESIGN),$(SIM_PACKAGE) $(CASE_NETLIST) $(CASE_BENCH) $(CASE_DIR)/cmp_activity_window.sv \
	  $(CASE_DIR)/cmp_macro_events.sv,$(CASE_TOP) cmp_activity_window cmp_macro_events,$(CASE_ARGS) $(CASE_EXTRA_ARGS) $$(cat $(CASE_DIR)/window.plusargs),$(CASE_DIR)/dump)

sim-case-rtl: | $(PLATFORM_DIR)/memories.txt
	rm -rf $(CASE_DIR)
	mkdir -p $(CASE_DIR)
	$(call simulate,$(SIM_DESIGN),$(RTL_FILES) $(CASE_BENCH),$(CASE_TOP),$(CASE_ARGS) $(CASE_EXTRA_ARGS),$(CASE_DIR)/rtl)
