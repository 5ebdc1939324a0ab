# SCAN SHIFT MODE, 100 MHZ GRADE
set constraints [file dirname [file normalize [info script]]]
source $constraints/budgets_100.tcl
source $constraints/shift_mode.tcl
