# Port budgets follow the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] connect_held.tcl]
