# SPARE CELL PLAN OF THE PORTRAIT DERIVATIVE
# The landscape's mix, high pins and units (flow/spare_plan.tcl), with the
# reach of release 1.4 at 7.128 ns, since the derivative is built at the
# 140.28 MHz grade alone: a tenth of the period is 0.713 ns, and a nand2_1 fix
# on a 200 um detour costs about 0.67 ns at the slow corner
source [file join [file dirname [file dirname [file normalize [info script]]]] spare_plan.tcl]
set ::spare_reach_um 200.0
set ::spare_plan_reach_um 150.0
