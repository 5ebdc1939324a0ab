# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# RING CLOCK
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
