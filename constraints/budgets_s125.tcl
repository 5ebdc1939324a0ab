# BUDGETS OF THE S125 GRADE
# Core period and port budgets at 125 MHz. The chip's neighbours close at 125 MHz to the same share of
# the cycle as at 100 MHz: the channel adapter 40%, the offload engine 50% in and 55% out.
set core_period 8.0
set channel_budget 3.2
set offload_input_budget 4.0
set offload_output_budget 4.4

# Crossings and reset release are bounded to one core period.
set crossing_bound 8.0
