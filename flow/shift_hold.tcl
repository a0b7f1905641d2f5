# Shift-mode hold, after the tree and ahead of global route (SHIFT_HOLD_STEP repair), read back after global route
# (check). The flow's own repair sees the function constraints only, and one session holds one set of constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(SHIFT_HOLD_STEP)
set project [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(RESULTS_DIR)/[dict get {repair 4_cts_func.odb check 5_1_grt.odb} $step]

# The committed constraints are read from the project's root, as sign-off reads them, with scan_en held.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
cd $project
read_sdc constraints/sagebrush_red_$::env(SHIFT_HOLD_MODE).sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

proc ns {figure} {
  return [expr {$figure * 1e9}]
}

switch $step {
  repair {
    # Placement parasitics serve: the shift-mode misses are input ports and scan inputs a few cells from their
    # registers. Global route follows, with the function mode's repair.
    estimate_parasitics -placement
    utl::info FLW 941 [format "Shift mode before repair: hold %.3f ns, TNS %.3f ns." [ns [sta::worst_slack_cmd min]] \
      [ns [sta::total_negative_slack_cmd min]]]
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement
    estimate_parasitics -placement
    utl::info FLW 942 [format "Shift mode after repair: hold %.3f ns, setup %.3f ns." [ns [sta::worst_slack_cmd min]] \
      [ns [sta::worst_slack_cmd max]]]
    write_db $::env(RESULTS_DIR)/4_cts_shift.odb
  }
  check {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental
    estimate_parasitics -global_routing
    set hold [sta::worst_slack_cmd min]
    utl::info FLW 943 [format "%s mode on global-route parasitics: setup %.3f ns, hold %.3f ns, hold TNS %.3f ns." \
      $::env(SHIFT_HOLD_MODE) [ns [sta::worst_slack_cmd max]] [ns $hold] [ns [sta::total_negative_slack_cmd min]]]
    set file [open $::env(RESULTS_DIR)/5_1_$::env(SHIFT_HOLD_MODE).slack w]
    puts $file [list [sta::worst_slack_cmd max] $hold]
    close $file
  }
}
