# SCAN SHIFT MODE
# The top SDC of each grade sets $constraints and sources its budgets before this file. Both clocks
# run at the shift period in every grade.
source $constraints/clocks_shift.tcl

# The tester holds scan_en and test_mode high for the whole shift, so only shift paths are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/ports_electrical.tcl
source $constraints/derates.tcl

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, as sign-off measures them.
# Before the clock tree is built this is the clock edge itself.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

source $constraints/ports_shift.tcl
source $constraints/crossings.tcl
