# MODES AND POWER WINDOW OF THE S125 GRADE
# core_clk at 8 ns in func; both clocks at 40 ns in shift, as in the 100 MHz grade.
[[mode]]
name = "func"
sdc = ["constraints/s125/cumbres_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s125/cumbres_cmp_shift.sdc"]

# POWER
[power]
mode = "func"
workload = "test=workload,period_ns=8,ring_period_ns=40"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
