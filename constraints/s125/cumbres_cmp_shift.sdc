# SCAN SHIFT MODE, S125 GRADE
set constraints [file dirname [file dirname [file normalize [info script]]]]
source $constraints/budgets_s125.tcl
source $constraints/shift_mode.tcl
