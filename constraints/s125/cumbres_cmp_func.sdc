# FUNCTIONAL MODE, S125 GRADE
# The grade's SDC files stand in a folder of their own under the names of the base's, so that the
# flow finds each mode's file beside the other.
set constraints [file dirname [file dirname [file normalize [info script]]]]
source $constraints/budgets_s125.tcl
source $constraints/func_mode.tcl
