# Shift-mode hold on the globally routed database, in three sessions (SHIFT_HOLD_STEP): the function mode's slack
# before (measure), hold repair against the shift constraints (repair), and the function mode's slack after, which
# must be no worse than before (check). The flow's own repair sees the function constraints only.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(SHIFT_HOLD_STEP)
set project [file normalize [file join [file dirname [info script]] ..]]
set database $::env(RESULTS_DIR)/[dict get {measure 5_1_grt_func.odb repair 5_1_grt_func.odb check 5_1_grt_shift.odb} $step]
read_db $database

# The committed constraints are read from the project's root, as sign-off reads them, with scan_en held.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
cd $project
read_sdc [expr {$step eq "repair" ? "constraints/sagebrush_red_shift.sdc" : "constraints/sagebrush_red_func.sdc"}]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing

proc slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max] \
    [sta::total_negative_slack_cmd min]]
}

set record $::env(RESULTS_DIR)/5_1_shift_hold.func
switch $step {
  measure {
    set figures [slacks]
    utl::info FLW 940 [format "Function mode before the shift-mode hold repair: setup %.3f ns, hold %.3f ns, TNS %.3f and %.3f ns." \
      {*}[lmap figure $figures {expr {$figure * 1e9}}]]
    set file [open $record w]
    puts $file $figures
    close $file
  }
  repair {
    utl::info FLW 941 [format "Shift mode before repair: hold %.3f ns, TNS %.3f ns." \
      [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    utl::info FLW 942 [format "Shift mode after repair: hold %.3f ns, setup %.3f ns." \
      [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
    write_db $::env(RESULTS_DIR)/5_1_grt_shift.odb
  }
  check {
    set file [open $record]
    set before [read $file]
    close $file
    set after [slacks]
    utl::info FLW 943 [format "Function mode after the shift-mode hold repair: setup %.3f ns, hold %.3f ns, TNS %.3f and %.3f ns." \
      {*}[lmap figure $after {expr {$figure * 1e9}}]]
    # setup and hold each no worse than before, to 5 ps
    foreach figure_before [lrange $before 0 1] figure_after [lrange $after 0 1] what {setup hold} {
      if {$figure_after < min($figure_before, 0.0) - 5e-12} {
        utl::error FLW 944 [format "Function-mode %s fell from %.3f to %.3f ns." $what [expr {$figure_before * 1e9}] \
          [expr {$figure_after * 1e9}]]
      }
    }
    set file [open $::env(RESULTS_DIR)/5_1_shift_hold.done w]
    puts $file $after
    close $file
  }
}
