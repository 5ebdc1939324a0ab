set top $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# Macros come from the run-time platform's memory list, so a withdrawn shape
# in the RTL ends synthesis as an unknown module.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memory_list [open $platform/memories.txt r]
foreach memory [read $memory_list] {
    read_liberty $platform/lib/${memory}_slow_1p08V_125C.lib
}
close $memory_list
read_lef -tech $platform/lef/sg13g2_tech.lef

# CELLS KEPT OUT
# Flops are mapped to sg13g2_dfrbpq_1/2 so that each has its scan twin
# sg13g2_sdfrbpq. Scan flops come in with scan insertion, and the only
# clock gate is the one with a test enable.
set_dont_use {
    sg13g2_dfrbp_*
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# The kit's Liberty bars sg13g2_slgcp_1, the only clock gate with a test
# enable. It is freed for the gates of the RTL and those inferred below.
unset_dont_use sg13g2_slgcp_1

# SOURCES
# The design's defines set its top name and window.
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and values, as the register check of sign-off
# pairs them with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Up to eight registers, the fanout limit, share one gate, which layout follows
# with one cluster buffer. Left to cost and drive, gates held three to five
# registers (914 gates below the root gates for 4,070 bits); with eight, 552
# gates hold 4,102 bits, and the clock tree has about 360 fewer gates and 550
# fewer cluster buffers to clock.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# CONSTRAINTS
# The grade SDC files in folders below constraints/ source the shared pieces from constraints/.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

# Synthesis keeps the multiplexer of every enable that a reset with a path
# exception clears, so no clock gate would be inferred. It times the reset
# pins as plain inputs of their own domains instead.
unset_path_exceptions -from [get_ports {core_rst_n ring_rst_n}]
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# SYNTHESIS
# The effort is the design's: a higher one searches longer for the same clock and recovers area.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

# NETLIST AND REPORTS
write_netlist $out/$top.raw.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
