# MODES AND POWER WINDOW OF THE 100 MHZ GRADE
# The base and the derivative share them; each speed grade has its own SDC files and bench clocks.
[[mode]]
name = "func"
sdc = ["constraints/cumbres_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cumbres_cmp_shift.sdc"]

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
