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
# from the global route, so that estimate is made first and the extraction read over it: without one every
# rebuffering failed on run R5 (RSZ-0075). The incremental global route takes the flow's own layer settings, so that
# the touched nets' guides keep to the capacity that the routed block was planned with. With every reserve released
# instead (run R5's trial), the detailed route's first pass ended at 29,505 violations.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
read_extraction
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -verbose

# weak drivers of long wires on failing paths
# On the extraction, a driver on a path that misses setup and drives more than 40 fF with over 0.15 ns of slew gets a
# larger buffer in its place if it is a buffer, and otherwise a sg13g2_buf_8 at its output pin, so that the driver
# sees a few microns of wire (run N2's worst path: the lane's select register driving 228 fF, a sg13g2_buf_2
# 146 fF and a nand4_1 of the multiplexer 61 fF). Setup repair is not run: it times a changed net on a fresh
# global-route estimate, which lacks the routed detour, and on N2 it met on its estimates and missed by 0.614 ns once
# the extraction was read again (runs/eco.rst). Slew, capacitance and hold are repaired before, on the extraction.
set drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set load [[$pin net] capacitance [sta::cmd_scene] max]
    if {$load > 40e-15 && [get_property $pin slew_max] > 0.15} {
      dict set drivers [get_full_name $pin] [list $pin $inst]
    }
  }
}
# A new buffer goes on the free site nearest its driver, in the rows within 20 um, so that legalization has no reason
# to move it: placed at the driver's own origin, the buffers of run N2's trial B were moved away from their select
# registers in the crowded file, which then drove up to 815 fF.
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_site {x y width} {
  global block row_spans site_width
  set reach [ord::microns_to_dbu 20.0]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set rise [expr {abs([$row_box yMin] - $y)}]
    if {$rise > $reach} {
      continue
    }
    set spans {}
    if {[dict exists $row_spans [$row_box yMin]]} {
      set spans [lsort -integer -index 0 [dict get $row_spans [$row_box yMin]]]
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set gap_left [$row_box xMin]
    foreach span $spans {
      lassign $span taken_left taken_right
      set first [expr {[$row_box xMin] + (($gap_left - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {[$row_box xMin] + (($taken_left - $width - [$row_box xMin]) / $site_width) * $site_width}]
      if {$last >= $first} {
        set site_x [expr {min(max([$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width, $first), $last)}]
        set cost [expr {abs($site_x - $x) + $rise}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $site_x [$row_box yMin] [$row getOrient]]
        }
      }
      set gap_left [expr {max($gap_left, $taken_right)}]
    }
  }
  return $best
}

set upsized 0
set buffered 0
dict for {name entry} $drivers {
  lassign $entry pin inst
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
    replace_cell [get_cells -of_objects $pin] sg13g2_buf_8
    incr upsized
  } else {
    # insert_buffer legalizes at once and stops on a floating-point exception in this session, so the buffer is
    # made by hand at the driver and legalized with the rest
    set driver_pin [sta::sta_to_db_pin $pin]
    set long_net [$driver_pin getNet]
    set short_net [odb::dbNet_create $block eco_driver_net_$buffered]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_driver_$buffered]
    lassign [$inst getLocation] x y
    set site [free_site $x $y [[$buffer getMaster] getWidth]]
    if {$site eq {}} {
      utl::error FLW 954 "ECO: no free site within 20 um of [$inst getName]."
    }
    lassign $site cost site_x site_y orient
    $buffer setOrient $orient
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
    set box [$buffer getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    $driver_pin disconnect
    $driver_pin connect $short_net
    [$buffer findITerm A] connect $short_net
    [$buffer findITerm X] connect $long_net
    incr buffered
  }
}
utl::info FLW 953 "ECO: $upsized buffers enlarged and $buffered drivers buffered on failing paths."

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
# The clock nets with a non-default rule are routed again whole. On run N2's trials C and B the detailed router took
# up parts of those wires next to the touched nets and left gaps in them (a trunk net's Metal5 run ended at 1,025.18
# and went on at 1,084.46 um with nothing between), and sign-off's extraction found 40 of them open.
set wide 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict set touched [$net getName] $net
    incr wide
  }
}
utl::info FLW 955 "ECO: $wide clock nets with a non-default rule routed again whole."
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
estimate_parasitics -global_routing
read_extraction
report_state "after the edits, the changed nets estimated"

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

write_db $::env(RESULTS_DIR)/6_1_fill.odb
