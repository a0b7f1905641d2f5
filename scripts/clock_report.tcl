# CLOCK_ODB=<database> openroad -exit -no_init -threads 4 scripts/clock_report.tcl
# CLOCK_SPEF_DIR names a folder of extracted parasitics, one CORNER_*.spef a corner, for a routed database.
# Each corner is measured in an openroad session of its own, so no corner's Liberty leaks into another.

set project [file normalize [file join [file dirname [info script]] ..]]
cd $project

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {![info exists ::env(CLOCK_ODB)]} {
  fail "CLOCK_ODB names no database"
}
set odb [file normalize $::env(CLOCK_ODB)]
set sdc [file normalize [setting CLOCK_SDC $project/constraints/sagebrush_red_func.sdc]]
set clock_name [setting CLOCK_NAME clk_core]
set max_latency [setting CLOCK_MAX_LATENCY 2.7]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Liberty by corner
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_libs [setting SRAM_LIB_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
array set cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

if {![info exists ::env(CLOCK_CORNER)]} {
  set corners {slow fast}
  if {[file readable $platform/lib/sg13g2_stdcell_$cell_suffix(typ).lib]} {
    lappend corners typ
  }
  set rows {}
  set failed 0
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set status [catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} output]
    set row [lsearch -inline -regexp [split $output \n] {^CORNER }]
    foreach line [split $output \n] {
      if {[regexp {^(clock_report|\[ERROR|Error)} $line]} {
        puts $line
      }
    }
    if {$status != 0 || $row eq ""} {
      puts "clock_report: corner $corner could not be measured"
      set failed 1
      continue
    }
    lappend rows [lrange $row 1 end]
  }
  unset ::env(CLOCK_CORNER)

  puts [format "\n%s insertion delay and skew on %s (limits %.2f and %.2f ns)" $clock_name [file tail $odb] $max_latency $max_skew]
  puts [format "%-6s %6s %9s %9s %9s %9s %10s %10s  %s" corner pins min_ns max_ns mean_ns skew_ns slew_ps limit_ps parasitics]
  foreach row $rows {
    lassign $row corner pins minimum maximum mean skew slew limit parasitics verdict
    puts [format "%-6s %6d %9.3f %9.3f %9.3f %9.3f %10.1f %10s  %s" $corner $pins $minimum $maximum $mean $skew $slew $limit $parasitics]
    if {$verdict ne "pass"} {
      set failed 1
    }
  }
  if {$failed} {
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

# one corner
set corner $::env(CLOCK_CORNER)
read_db $odb
set block [ord::get_db_block]
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix($corner).lib]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend libraries $sram_libs/[$master getName]_$sram_suffix($corner).lib
    }
  }
}
foreach library [lsort -unique $libraries] {
  if {![file readable $library]} {
    fail "$corner: cannot read $library"
  }
  read_liberty $library
}

# parasitics
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}
if {[setting CLOCK_SPEF_DIR ""] ne ""} {
  set spef [lsort [glob -nocomplain [file join $::env(CLOCK_SPEF_DIR) ${corner}_*.spef]]]
  if {[llength $spef] != 1} {
    fail "$corner: expected one ${corner}_*.spef in $::env(CLOCK_SPEF_DIR), found [llength $spef]"
  }
  read_spef [lindex $spef 0]
  set parasitics extracted
} elseif {$routed} {
  # The tree stage's database holds only the guides of its own global route, which cannot be read back (EST-0005),
  # so the route is run again with the flow's adjustments.
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set wired 1
      break
    }
  }
  if {!$wired && [catch {
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $project/flow/fastroute.tcl
    source $project/flow/route_adjust.tcl
    global_route -congestion_iterations 30
  } message]} {
    fail "$corner: global route failed ($message)"
  }
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "$corner: the database is routed, but no global route can be read ($message)"
  }
  set parasitics global_route
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set ::clock_tree_built 1
read_sdc $sdc
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  fail "$corner: the SDC defines no clock $clock_name"
}
if {![get_property $clock is_propagated]} {
  fail "$corner: $clock_name is not propagated"
}

# clock network from the clock's ports
# A pin whose cell drives the clock on is part of the tree, and a register or SRAM clock pin ends it.
set sinks {}
set tree_pins {}
set buffers 0
set nets {}
foreach source [get_property $clock sources] {
  set port [$block findBTerm [get_full_name $source]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$corner: $clock_name has no source port in the database"
  }
  lappend nets [get_nets [[$port getNet] getName]]
}
set seen {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend tree_pins $pin
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend tree_pins $output
        lappend nets [get_nets -quiet -of_objects $output]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          incr buffers
        }
      }
    }
  }
}
if {[llength $sinks] == 0} {
  fail "$corner: no register or SRAM clock pin found on $clock_name"
}
if {$buffers == 0} {
  fail "$corner: $clock_name has no clock tree (no buffer between its port and its [llength $sinks] clock pins)"
}

# latency and slew at every clock pin
# The latency of a pin is taken midway between its early and late arrival, as port budgets count it.
set latencies {}
set slew 0.0
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    fail "$corner: no clock arrival at [get_full_name $pin]"
  }
  lappend latencies [expr {($early + $late) / 2.0}]
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set minimum [tcl::mathfunc::min {*}$latencies]
set maximum [tcl::mathfunc::max {*}$latencies]
# the pins at both ends of the spread, named so that a skew miss can be read
set order [lsort -real -indices $latencies]
set earliest [lindex $sinks [lindex $order 0]]
set latest [lindex $sinks [lindex $order end]]
puts [format "clock_report: %s: earliest %s at %.3f ns, latest %s at %.3f ns" $corner [get_full_name $earliest] \
  $minimum [get_full_name $latest] $maximum]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set skew [expr {$maximum - $minimum}]
set verdict pass
if {$maximum > $max_latency} {
  puts [format "clock_report: %s: insertion delay %.3f ns is over %.3f ns" $corner $maximum $max_latency]
  set verdict fail
}
if {$skew > $max_skew} {
  puts [format "clock_report: %s: skew %.3f ns is over %.3f ns" $corner $skew $max_skew]
  set verdict fail
}

# clock-path transition limit
# The SDC as read is written back out, so a limit set by any of its forms is found in one place.
close [file tempfile written .sdc]
write_sdc $written
set channel [open $written]
set limits {}
foreach line [split [read $channel] \n] {
  if {[string match "set_max_transition*-clock_path*" $line] && [regexp {\s([0-9]*\.?[0-9]+)\s} $line -> value]} {
    lappend limits $value
  }
}
close $channel
file delete $written
set limit none
if {[llength $limits] > 0} {
  set limit [format %.1f [expr {1000.0 * [tcl::mathfunc::min {*}$limits]}]]
  set over 0
  foreach pin $tree_pins {
    if {[get_property $pin slew_max] > $limit / 1000.0} {
      incr over
      if {$over <= 10} {
        puts [format "clock_report: %s: slew %.1f ps at %s is over %s ps" $corner \
          [expr {1000.0 * [get_property $pin slew_max]}] [get_full_name $pin] $limit]
      }
    }
  }
  if {$over > 0} {
    puts "clock_report: $corner: $over clock-tree pins over the clock-path transition limit"
    set verdict fail
  }
}

puts [format "CORNER %s %d %.4f %.4f %.4f %.4f %.1f %s %s %s" $corner [llength $sinks] $minimum $maximum $mean $skew \
  [expr {1000.0 * $slew}] $limit $parasitics $verdict]
