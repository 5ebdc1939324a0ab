# BUDGETS OF THE 100 MHZ GRADE
# Core period and port budgets of releases 1.x and 2.0. The port budgets are a share of the cycle:
# the channel adapter 40%, the offload engine 50% in and 55% out.
set core_period 10.0
set channel_budget 4.0
set offload_input_budget 5.0
set offload_output_budget 5.5

# Crossings and reset release are bounded to one core period.
set crossing_bound 10.0
