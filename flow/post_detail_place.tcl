# After detailed placement: the spare flops beside their legalized registers, then the supply pins of the cells added
# since the power grid.
source [file join [file dirname [info script]] spare_flops_beside.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
