# BOUNDARY_ODB=<database> BOUNDARY_SPEF=<slow-corner SPEF> openroad -exit -no_init -threads 4 scripts/check_boundary.tcl
# BOUNDARY_ODB=<placed database> BOUNDARY_STAGE=placed openroad -exit -no_init -threads 4 scripts/check_boundary.tcl
# openroad passes no script arguments, so the database and parasitics come in environment variables. On a routed
# database the report gives each port net's routed length and extracted capacitance; on a placed one (the CI flow)
# there are no wires yet, and the report says so in its heading and gives '-' for both.
#
# The rule: each stream and reset port has a buffer of its own (an input port drives one buffer and nothing else, an
# output port is driven by one buffer that drives nothing else) whose pin lies within 50 um of the port's pin along
# both axes (|dx| + |dy|), placed fixed (and dont_touch on an input), on a dont_touch port net, and that buffer's far side reaches
# no second port buffer of the flow. Every other signal port is listed with its first cells.

proc fail {message} {
  puts "check_boundary: FAIL: $message"
  exit 1
}

# settings, each overridden by a non-empty variable of the same name
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
array set option [list \
  BOUNDARY_LIMIT_UM 50 \
  BOUNDARY_PORTS {sample_* tap_* sts_* result_* rst_core_n rst_fe_n} \
  PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_LIB_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
foreach name [array names option] {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set option($name) $::env($name)
  }
}
set placed_only [expr {[info exists ::env(BOUNDARY_STAGE)] && $::env(BOUNDARY_STAGE) eq "placed"}]
if {[info exists ::env(BOUNDARY_STAGE)] && $::env(BOUNDARY_STAGE) ni {placed routed}} {
  fail "BOUNDARY_STAGE is '$::env(BOUNDARY_STAGE)', not placed or routed"
}
foreach name [expr {$placed_only ? {BOUNDARY_ODB} : {BOUNDARY_ODB BOUNDARY_SPEF}}] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set odb [file normalize $::env(BOUNDARY_ODB)]
set spef [expr {$placed_only ? "" : [file normalize $::env(BOUNDARY_SPEF)]}]

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# slow corner Liberty and the extraction
source [file join [file dirname [info script]] slow_liberty.tcl]
if {!$placed_only} {
  read_spef $spef
}
set scene [sta::cmd_scene]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# routed length of a net, from its wire's paths
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
                            + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $length
}

# ports under the rule
set ports {}
set left_out {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set covered 0
  foreach pattern $option(BOUNDARY_PORTS) {
    if {[string match $pattern $name]} {
      set covered 1
    }
  }
  if {$covered} {
    lappend ports $bterm
  } else {
    lappend left_out $name
  }
}
if {[llength $ports] == 0} {
  fail "no port of $odb matches $option(BOUNDARY_PORTS)"
}

# each port and its boundary cell
if {$placed_only} {
  puts [format "\nBoundary cells of %s, placed: no wires yet, so no routed length or capacitance; limit %s um along the axes" \
    [file tail $odb] $option(BOUNDARY_LIMIT_UM)]
} else {
  puts [format "\nBoundary cells of %s, parasitics from %s, limit %s um along the axes" [file tail $odb] \
    [file tail $spef] $option(BOUNDARY_LIMIT_UM)]
}
puts [format "%-16s %-3s %-26s %-20s %9s %9s %8s %7s  %s" port dir cell master distance manhattan wire_um cap_fF \
  "other connections"]
set over {}
foreach name [lsort -dictionary [lmap bterm $ports {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "port $name has no net"
  }
  set iterms [$net getITerms]
  set others [lrange [lmap iterm $iterms {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] 1 end]
  if {[llength [$net getBTerms]] > 1} {
    lappend others {*}[lrange [lmap b [$net getBTerms] {$b getName}] 1 end]
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    fail "the timer finds no net [$net getName]"
  }
  if {$placed_only} {
    set cap -
    set wire -
  } else {
    set cap [format %.1f [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]
    set wire [format %.1f [expr {[wire_length $net] / double($dbu)}]]
  }
  if {[llength $iterms] == 0} {
    puts [format "%-16s %-3s %-26s %-20s %9s %9s %8s %7s  %s" $name $direction - - - - $wire $cap "no cell"]
    lappend over $name
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [center [$bterm getBBox]] pin_x pin_y
  lassign [center [$iterm getBBox]] cell_x cell_y
  set distance [expr {hypot($cell_x - $pin_x, $cell_y - $pin_y) / $dbu}]
  set manhattan [expr {(abs($cell_x - $pin_x) + abs($cell_y - $pin_y)) / $dbu}]

  # a buffer, joined by its input to an input port or by its output to an output port
  set lib_cell [get_lib_cells -quiet */$master]
  set buffer [expr {[llength $lib_cell] == 1 && [get_property $lib_cell is_buffer]}]
  set side_ok [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
  set faults {}
  if {!$buffer} {
    lappend faults "not a buffer"
  }
  if {!$side_ok} {
    lappend faults "joined by [[$iterm getMTerm] getName]"
  }
  if {[llength $others] > 0} {
    lappend faults "also [join $others {, }]"
  }
  if {$manhattan > $option(BOUNDARY_LIMIT_UM)} {
    lappend faults "over $option(BOUNDARY_LIMIT_UM) um along the axes"
  }
  if {![$inst isFixed]} {
    lappend faults "cell not fixed"
  }
  if {$direction eq "in" && ![$inst isDoNotTouch]} {
    lappend faults "input buffer not dont_touch"
  }
  if {![$net isDoNotTouch]} {
    lappend faults "net not dont_touch"
  }
  # the buffer's far side: a second port buffer of the flow there would buffer the port twice
  set far [$inst findITerm [expr {$direction eq "in" ? "X" : "A"}]]
  if {$buffer && $far ne "NULL" && [$far getNet] ne "NULL"} {
    foreach other [[$far getNet] getITerms] {
      if {[$other getInst] ne $inst && [regexp {^(input|output)[0-9]+$} [[$other getInst] getName]]} {
        lappend faults "second buffer [[$other getInst] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    lappend over $name
  }
  puts [format "%-16s %-3s %-26s %-20s %9.1f %9.1f %8s %7s  %s" $name $direction [$inst getName] $master $distance \
    $manhattan $wire $cap [expr {[llength $faults] > 0 ? [join $faults {; }] : "-"}]]
}

# every other signal port and its first cells (the test ports keep the flow's buffers)
puts "\nSignal ports not under the rule, with their first cells:"
foreach name [lsort -dictionary $left_out] {
  set net [[$block findBTerm $name] getNet]
  set first [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  set shown [lmap iterm [lrange $first 0 2] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    " ([[[$iterm getInst] getMaster] getName])"}]
  if {[llength $first] > 3} {
    lappend shown "and [expr {[llength $first] - 3}] more"
  }
  puts [format "  %-14s %s" $name [expr {[llength $first] ? [join $shown {, }] : "no cell"}]]
}
puts "[llength $ports] ports checked, [llength $over] break the rule"
if {[llength $over] > 0} {
  fail "[llength $over] ports have no buffer of their own within $option(BOUNDARY_LIMIT_UM) um along the axes: [join $over { }]"
}
puts "check_boundary: PASS"
