# FUNCTIONAL MODE
# The top SDC of each grade sets $constraints and sources its budgets before this file.
source $constraints/clocks_func.tcl

# The tester releases both test controls in functional mode, so scan and reset bypass paths are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/ports_electrical.tcl
source $constraints/derates.tcl

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, as sign-off measures them.
# Before the clock tree is built this is the clock edge itself.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

source $constraints/ports_channel.tcl
source $constraints/ports_offload.tcl
source $constraints/ports_ring.tcl
source $constraints/ports_test.tcl
source $constraints/crossings.tcl
