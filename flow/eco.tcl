# usage: openroad -exit -no_init -threads 8 flow/eco.tcl, with ECO_IN and ECO_OUT (5_2_route.odb of two flow variants)
# Optional: ECO_SPEF_SLOW and ECO_SPEF_FAST (sign-off's extracted parasitics) to repair timing first, ECO_DRC_REPORT
# (the detailed route's report) to spread the cells where its violations cluster, ECO_ITERATIONS to bound the route.
foreach name {ECO_IN ECO_OUT} {
  if {![info exists ::env($name)]} {
    puts "eco: set $name"
    exit 2
  }
}

# libraries
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
read_sdc [file join [file dirname $::env(ECO_IN)] 5_1_grt.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal Metal2-Metal5
source [file join [file dirname [info script]] route_adjust.tcl]
global_route -start_incremental

# slew, capacitance and hold repair on sign-off's parasitics
# Setup is left alone: the read ports miss through the clock tree's skew, which repair cannot mend, and the tree is
# to be re-balanced before setup is repaired.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -hold -hold_margin 0.03 -skip_gate_cloning -verbose
  report_worst_slack -min
}

# spread the cells under the detailed route's clusters of violations
# Repair buffers and the file's AOI cells reach 85% in spots of 40 um, and the router cannot reach every pin there.
# Cells within 10 um of a 10 um tile with at least ECO_SPOT_MIN violations get one site of padding on their right,
# and the detailed placer moves what it must.
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set spot_min [expr {[info exists ::env(ECO_SPOT_MIN)] ? $::env(ECO_SPOT_MIN) : 5}]
  set report [open $::env(ECO_DRC_REPORT)]
  set tiles [dict create]
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x y]} {
      dict incr tiles "[expr {int(floor($x / 10.0))}] [expr {int(floor($y / 10.0))}]"
    }
  }
  close $report
  set spots {}
  dict for {tile count} $tiles {
    if {$count >= $spot_min} {
      lassign $tile tx ty
      lappend spots [list [expr {$tx * 10.0 - 10.0}] [expr {$ty * 10.0 - 10.0}] [expr {$tx * 10.0 + 20.0}] [expr {$ty * 10.0 + 20.0}]]
    }
  }
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    foreach spot $spots {
      lassign $spot x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dpl::set_padding_inst $inst 0 1
        incr padded
        break
      }
    }
  }
  utl::info FLW 920 "ECO spreads $padded cells in [llength $spots] tiles of $spot_min or more violations."
}
detailed_placement
check_placement -verbose

# every net of a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
utl::info FLW 921 "ECO reroutes [dict size $touched] nets of new, resized or moved cells."
global_route -end_incremental

# detailed route from the routed database
set route_args [list -output_drc [file join [file dirname $::env(ECO_OUT)] 5_route_drc_eco.rpt] -verbose 1 -or_seed 1]
if {[info exists ::env(ECO_ITERATIONS)]} {
  lappend route_args -droute_end_iter $::env(ECO_ITERATIONS)
}
detailed_route {*}$route_args
check_antennas

source [file join [file dirname [info script]] connect_held.tcl]
write_db $::env(ECO_OUT)
