# MODES OF THE S125 GRADE
# core_clk at 8 ns in func; both clocks at 40 ns in shift, as in the 100 MHz grade.
[[mode]]
name = "func"
sdc = ["constraints/s125/cumbres_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s125/cumbres_cmp_shift.sdc"]
