# Post-route ECO on the finished database (ECO_IN), timed on sign-off's extracted parasitics (ECO_SPEF_DIR, one
# CORNER_*.spef a corner), written as this variant's 6_1_fill.odb for the final report and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set project [file normalize [file join [file dirname [info script]] ..]]

# The committed function constraints are read from the project's root as sign-off reads them, with scan_en held
# and without the flow's own margins: on run N2 the flow's setup uncertainty on the read loop made the repair change
# 4,804 nets, whose route took as long as the flow's.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
set here [pwd]
cd $project
read_sdc constraints/sagebrush_red_func.sdc
cd $here
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain [file join $::env(ECO_SPEF_DIR) ${corner}_*.spef]]
    if {[llength $spef] != 1} {
      utl::error FLW 950 "ECO: expected one ${corner}_*.spef in $::env(ECO_SPEF_DIR), found [llength $spef]."
    }
    read_spef -corner $corner [lindex $spef 0]
  }
}

proc ns {figure} {
  return [format %.3f [expr {$figure * 1e9}]]
}

proc report_state {when} {
  set checks [with_output_to_variable report_check_types -max_slew -max_capacitance -max_fanout -violators]
  utl::info FLW 951 "ECO $when: setup [ns [sta::worst_slack_cmd max]] ns (TNS [ns [sta::total_negative_slack_cmd max]]),\
    hold [ns [sta::worst_slack_cmd min]] ns, [regexp -all {VIOLATED} $checks] slew, capacitance and fan-out violations."
}

read_extraction
report_state "before"

# cells as routed, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair on the extracted parasitics
# Fill cells leave no room for new cells, and come back after the route. Repair estimates the wires that it changes
# from the global route, so the estimate is made first and the extraction read over it: without an estimate every
# rebuffering failed on run R5 (RSZ-0075) and setup stopped at -0.102 ns, with it setup reached +0.053 ns with 22
# buffers and 15 resized cells.
# The incremental global route takes the flow's own layer settings, so that the touched nets' guides keep to the
# capacity that the routed block was planned with. With every reserve released instead (run R5's trial), the guides
# crossed the file's full areas and the detailed route's first pass ended at 29,505 violations.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
read_extraction
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -verbose

# Legalization moves the new and resized cells and, where they do not fit, their neighbours by a few sites. Locking
# every other cell sent one resized cell of the crowded file 294 um away on run R5.
detailed_placement
check_placement -verbose

# every net of a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
utl::info FLW 952 "ECO: $added cells added, [dict size $touched] nets to route again."
# The routed wires' usage exceeds the global router's capacity in the file, and resolving that took it over 20
# minutes on run R5 (GRT-0273 on clock nets): the touched nets take guides as they come, and the detailed router
# places the wires.
global_route -end_incremental -allow_congestion

# detailed route, antennas, fill
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
# The diodes' own incremental global route must allow congestion as the first did, or the detailed router refuses
# the guides (DRT-0352 on run N2's ECO).
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_held.tcl]
check_placement -verbose

# The result is read back on estimated parasitics for the changed nets only: sign-off extracts it again.
report_state "after, with the rerouted nets estimated"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
