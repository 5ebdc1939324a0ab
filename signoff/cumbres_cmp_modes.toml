# MODES OF THE 100 MHZ GRADE
# The base and the derivative share them; each speed grade has its own SDC files.
[[mode]]
name = "func"
sdc = ["constraints/cumbres_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cumbres_cmp_shift.sdc"]
