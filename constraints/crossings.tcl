# CLOCK DOMAIN CROSSINGS
# core_clk and ring_clk come from unrelated sources, so the paths between them get no edge relation.
# Each is bounded to one core period instead, which keeps the held request and answer words settled
# before their toggles pass the synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Hold between unrelated clocks has no meaning: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through synchronizers, or bypass them in test mode.
# Their delay into the clear pins is bounded to one core period, and no hold check applies to a raw pin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
