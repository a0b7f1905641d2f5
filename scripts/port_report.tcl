# PORT_ODB=<placed or routed database> [PORT_SPEF=<slow-corner SPEF>] openroad -exit -no_init -threads 4 scripts/port_report.tcl
# openroad passes no script arguments, so the database, parasitics and SDC come in environment variables.

set project [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "port_report: FAIL: $message"
  exit 1
}

# settings, each overridden by a non-empty variable of the same name
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
array set option [list \
  PORT_SDC $project/constraints/sagebrush_red_func.sdc \
  PORT_SPEF "" \
  PORT_COUNT 8 \
  PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_LIB_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
foreach name [array names option] {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set option($name) $::env($name)
  }
}
if {![info exists ::env(PORT_ODB)]} {
  fail "PORT_ODB names no database"
}
set odb [file normalize $::env(PORT_ODB)]
set needed [list $odb $option(PORT_SDC)]
if {$option(PORT_SPEF) ne ""} {
  lappend needed $option(PORT_SPEF)
}
foreach path $needed {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set option(PORT_SDC) [file normalize $option(PORT_SDC)]
set option(PORT_SPEF) [expr {$option(PORT_SPEF) eq "" ? "" : [file normalize $option(PORT_SPEF)]}]
# the SDC sources its common part by a path from the project's root
cd $project

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells of $odb are not placed"
}

# slow corner Liberty
source [file join [file dirname [info script]] slow_liberty.tcl]

# clocks
# Before the tree is built the clock port drives the register clock pins directly, and the SDC keeps ideal clocks.
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no clk_core port with a net in $odb"
}
set clock_net [$clock_port getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  if {![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}

# parasitics
source $option(PLATFORM_DIR)/setRC.tcl
set spef $option(PORT_SPEF)
if {$spef ne ""} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed_count listed]} {
    fail "cannot read the annotation report after [file tail $spef]"
  }
  # a driver whose net has no load (the tree builder's dummy loads) has nothing to annotate
  set missing 0
  foreach pin [split [string trim $listed] \n] {
    set pin [string trim $pin]
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $net] > 0
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    }
  }
  if {[llength [split [string trim $listed] \n]] != $listed_count && $listed_count > 0} {
    fail "cannot read the list of unannotated drivers after [file tail $spef]"
  }
  if {$missing > 0} {
    fail "$missing drivers have no parasitics in [file tail $spef]"
  }
  set parasitics "from [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The functional sign-off holds scan_en low, and the flow's setting to leave it free must not reach this report.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $option(PORT_SDC)

# file and lane cells
set file_cells {}
array set lane_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match u_residual_file/* $name]} {
    lappend file_cells $cell
  } elseif {[regexp {^g_recorr\[(\d+)\]\.u_lane/} $name -> lane]} {
    lappend lane_cells($lane) $cell
  }
}
set lanes [lsort -integer [array names lane_cells]]
if {[llength $file_cells] == 0} {
  fail "no cell under u_residual_file in $odb"
}
if {[llength $lanes] != $option(PORT_COUNT)} {
  fail "[llength $lanes] recorrelation lanes (g_recorr\[N\].u_lane) found, wanted $option(PORT_COUNT)"
}
set file_names [dict create]
foreach cell $file_cells {
  dict set file_names [get_full_name $cell] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# read port outputs
# A file output belongs to port N when its net reaches lane N's cells, through any buffers that repair placed between.
array set port_pins {}
foreach cell $file_cells {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set reached {}
    set nets [get_nets -quiet -of_objects $pin]
    set depth 0
    while {[llength $nets] > 0 && $depth < 8} {
      set next {}
      foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_cell [get_cells -of_objects $load]
          set load_name [get_full_name $load_cell]
          if {[dict exists $file_names $load_name]} {
            continue
          }
          if {[regexp {^g_recorr\[(\d+)\]\.u_lane/} $load_name -> lane]} {
            lappend reached $lane
          } elseif {[get_property [get_lib_cells -of_objects $load_cell] is_buffer]} {
            lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
          }
        }
      }
      set nets $next
      incr depth
    }
    set reached [lsort -unique $reached]
    if {[llength $reached] > 1} {
      fail "[get_full_name $pin] reaches lanes $reached, so it is no single read port"
    }
    if {[llength $reached] == 1} {
      lappend port_pins([lindex $reached 0]) $pin
    }
  }
}

# worst path through each port
puts [format "\nRead ports of u_residual_file on %s, slow corner, func mode, parasitics %s, %s clocks" \
  [file tail $odb] $parasitics [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
puts [format "%-5s %5s %10s  %-52s  %s" port pins slack_ns startpoint endpoint]
set negative 0
set worst ""
foreach lane $lanes {
  if {![info exists port_pins($lane)] || [llength $port_pins($lane)] < 20} {
    set count [expr {[info exists port_pins($lane)] ? [llength $port_pins($lane)] : 0}]
    fail "port $lane: $count file outputs reach g_recorr\[$lane\].u_lane, fewer than the 20 bits of a read"
  }
  set lane_registers {}
  foreach cell $lane_cells($lane) {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend lane_registers $cell
    }
  }
  set paths [find_timing_paths -path_delay max -through $port_pins($lane) -to $lane_registers -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "port $lane: no timed path through the port into the lane's registers"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "port $lane: the worst path has no slack ($slack)"
  }
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-5d %5d %10.3f  %-52s  %s" $lane [llength $port_pins($lane)] $slack $startpoint $endpoint]
  if {$slack < 0} {
    incr negative
  }
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $lane $slack $endpoint]
  }
}
puts "\nworst port [lindex $worst 0]:"
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  -through $port_pins([lindex $worst 0]) -to [get_pins [lindex $worst 2]]

# file area and bounding box
# Every leaf cell under the file's hierarchy counts: entry flops, read multiplexers, and the buffers and ties that the
# flow added there.
array set area {flops 0.0 buffers 0.0 ties 0.0 logic 0.0}
array set count {flops 0 buffers 0 ties 0 logic 0}
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach cell $file_cells {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[dict exists $registers [get_full_name $cell]]} {
    set kind flops
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    set kind ties
  } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    set kind buffers
  } else {
    set kind logic
  }
  set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr count($kind)
  set box [$inst getBBox]
  set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
  set bottom [expr {min($bottom, [ord::dbu_to_microns [$box yMin]])}]
  set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
  set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
}
set cell_area [expr {$area(flops) + $area(logic) + $area(buffers) + $area(ties)}]
set box_area [expr {($right - $left) * ($top - $bottom)}]
puts [format "\nu_residual_file, all %d cells under its hierarchy: %.0f um2" [llength $file_cells] $cell_area]
puts [format "%-8s %6s %9s" kind cells area_um2]
foreach kind {flops logic buffers ties} {
  puts [format "%-8s %6d %9.0f" $kind $count($kind) $area($kind)]
}
puts [format "bounding box %.1f %.1f to %.1f %.1f um, %.1f x %.1f um, %.0f um2, cell density %.1f%%" \
  $left $bottom $right $top [expr {$right - $left}] [expr {$top - $bottom}] $box_area [expr {100.0 * $cell_area / $box_area}]]

if {$negative > 0} {
  puts [format "port_report: FAIL: %d of %d read ports have negative slack, worst %.3f ns at port %d" \
    $negative [llength $lanes] [lindex $worst 1] [lindex $worst 0]]
  exit 1
}
puts "port_report: PASS"
exit 0
