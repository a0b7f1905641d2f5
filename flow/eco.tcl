# usage: openroad -exit -no_init -threads 8 flow/eco.tcl, with ECO_IN and ECO_OUT (5_2_route.odb of two flow variants)
# Optional: ECO_SPEF_SLOW and ECO_SPEF_FAST (sign-off's extracted parasitics) to repair timing first, ECO_ITERATIONS
# to bound the detailed route.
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

# timing repair on sign-off's parasitics
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
  report_worst_slack -max
  report_worst_slack -min
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set_routing_layers -signal Metal2-Metal5
  source [file join [file dirname [info script]] route_adjust.tcl]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.02 -skip_gate_cloning -sequence "unbuffer,sizeup,swap,buffer" -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  detailed_placement
  check_placement -verbose

  # rewire every net that touches a new, resized or moved cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 910 "ECO rewires [dict size $touched] nets."
  global_route -end_incremental
  global_connect
}

# detailed route from the routed database
set route_args [list -output_drc [file join [file dirname $::env(ECO_OUT)] 5_route_drc_eco.rpt] -verbose 1 -or_seed 1]
if {[info exists ::env(ECO_ITERATIONS)]} {
  lappend route_args -droute_end_iter $::env(ECO_ITERATIONS)
}
detailed_route {*}$route_args
check_antennas
write_db $::env(ECO_OUT)
