# Port budgets follow the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# The clock hook's cells are dont_touch, and global_connect skips such cells.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
