# ECO_IN=<routed, filled database> ECO_CHANGES=<change list> ECO_DIR=<folder> FILL_CELLS="..." \
#   openroad -exit -no_init flow/eco_place.tcl
# Adds a buffer at each listed port's pin: the new cell goes on the nearest run of fill, only the fill under it is
# taken out, and only the gaps that it leaves are filled again. Every other cell keeps its place.
foreach name {ECO_IN ECO_CHANGES ECO_DIR FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_place: set $name"
    exit 2
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set search [expr {60 * $dbu}]

# change list
set changes {}
set stream [open $::env(ECO_CHANGES)]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    utl::error FLW 960 "ECO change list: cannot read '$line'."
  }
  lassign $line port master_name
  set bterm [$block findBTerm $port]
  set master [$db findMaster $master_name]
  if {$bterm eq "NULL" || $master eq "NULL"} {
    utl::error FLW 961 "ECO change list: no port $port or no cell $master_name."
  }
  lappend changes [list $bterm $master]
}
close $stream

# fill runs of each row
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs [dict create]
dict for {y cells} $fill_by_row {
  set merged {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {[llength $merged] > 0 && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set runs $y $merged
}

# pin of a master placed at x y in a row of the given orientation
proc pin_at {master pin x y orient} {
  set box [[$master findMTerm $pin] getBBox]
  set pin_x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
  if {$orient eq "MX"} {
    set pin_y [expr {$y + [$master getHeight] - ([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set pin_y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list $pin_x $pin_y]
}

# a net's wire as {segment layer x0 y0 x1 y1} and {via name bottom top x y} in the order of its paths
proc wire_shapes {net} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set shapes {}
  set layer ""
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lappend shapes [list segment $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend shapes [list via [$via getName] $bottom $top {*}$previous]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# Metal2 wires and via landings of the routed nets near the ports. A new cell goes only where none of them covers its
# pins: on the first trial the held wires crossing the new cells' pins (a clock leaf net's Metal2 over five of them)
# left 35 shorts and spacing violations that the router could not move. The listed ports' own nets are left out,
# since the ECO destroys their wires and routes them again.
set margin [expr {70 * $dbu}]
set regions [lmap change $changes {
  set box [[lindex $change 0] getBBox]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]
}]
set tech [$db getTech]
set metal2 [$tech findLayer Metal2]
set bucket [expr {5 * $dbu}]
set blocked [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  global blocked bucket
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend blocked $i,$j [list $x0 $y0 $x1 $y1]
    }
  }
}
set port_nets [lmap change $changes {[[lindex $change 0] getNet] getName}]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getName] in $port_nets} {
    continue
  }
  set box [$net getTermBBox]
  set near 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "segment" && [lindex $shape 1] eq "Metal2"} {
      lassign $shape kind layer xa ya xb yb
      add_obstacle [expr {min($xa, $xb) - 100}] [expr {min($ya, $yb) - 100}] [expr {max($xa, $xb) + 100}] \
        [expr {max($ya, $yb) + 100}]
    } elseif {[lindex $shape 0] eq "via" && [regexp {^Via[12]} [lindex $shape 1]]} {
      lassign $shape kind name bottom top xa ya
      add_obstacle [expr {$xa - 200}] [expr {$ya - 200}] [expr {$xa + 200}] [expr {$ya + 200}]
    }
  }
}

# whether a master placed at x y keeps its signal pins clear of those wires, with room for a via beside them
proc pins_clear {master x y orient} {
  global blocked bucket
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set x0 [expr {$x + [$box xMin] - 250}]
    set x1 [expr {$x + [$box xMax] + 250}]
    if {$orient eq "MX"} {
      set y0 [expr {$y + [$master getHeight] - [$box yMax] - 250}]
      set y1 [expr {$y + [$master getHeight] - [$box yMin] + 250}]
    } else {
      set y0 [expr {$y + [$box yMin] - 250}]
      set y1 [expr {$y + [$box yMax] + 250}]
    }
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        if {![dict exists $blocked $i,$j]} {
          continue
        }
        foreach obstacle [dict get $blocked $i,$j] {
          lassign $obstacle a b c d
          if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# nearest place on a run of fill for a master's pin: {distance y run x orient}, and how many runs hold one within
# the limit
proc nearest_run {master pin port_x port_y} {
  global runs rows search limit
  set width [$master getWidth]
  set best ""
  set within 0
  dict for {y row_runs} $runs {
    if {abs($y - $port_y) > $search} {
      continue
    }
    set row [dict get $rows $y]
    set orient [$row getOrient]
    set origin [[$row getBBox] xMin]
    set site [$row getSpacing]
    set offset [lindex [pin_at $master $pin 0 0 $orient] 0]
    for {set k 0} {$k < [llength $row_runs]} {incr k} {
      lassign [lindex $row_runs $k] x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {min(max($port_x - $offset, $x0), $x1 - $width)}]
      set x [expr {$origin + int(floor(($x - $origin) / double($site))) * $site}]
      if {$x < $x0} {
        incr x $site
      }
      if {$x + $width > $x1} {
        continue
      }
      # the nearest clear place in the run, stepping out from the nearest one
      set start $x
      set x ""
      for {set step 0} {$step < 400} {incr step} {
        set offset_sites [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set trial [expr {$start + $offset_sites * $site}]
        if {$trial < $x0 || $trial + $width > $x1} {
          if {$start + ($step / 2 + 1) * $site + $width > $x1 && $start - ($step / 2 + 1) * $site < $x0} {
            break
          }
          continue
        }
        if {[pins_clear $master $trial $y $orient]} {
          set x $trial
          break
        }
      }
      if {$x eq ""} {
        continue
      }
      lassign [pin_at $master $pin $x $y $orient] pin_x pin_y
      set distance [expr {hypot($pin_x - $port_x, $pin_y - $port_y)}]
      if {$distance <= $limit} {
        incr within
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $y $k $x $orient]
      }
    }
  }
  return [list $best $within]
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The ports with the fewest runs of fill in reach are placed first, so that a port with room to spare does not take
# the only place that another one has.
set limit [expr {50 * $dbu}]
set order {}
foreach change $changes {
  lassign $change bterm master
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "X"}]
  lappend order [list [lindex [nearest_run $master $pin {*}[port_center $bterm]] 1] [$bterm getName] $change]
}
set changes [lmap entry [lsort -index 0 -integer [lsort -index 1 -dictionary $order]] {lindex $entry 2}]

# a new cell on the nearest clear run of fill to a point, with the run cut where it goes and the fill under it marked
# for removal: returns the cell and its pin's distance to the point
proc place_cell {master pin target_x target_y name reach} {
  global runs fill_by_row removed block
  set best [lindex [nearest_run $master $pin $target_x $target_y] 0]
  if {$best eq "" || [lindex $best 0] > $reach} {
    utl::error FLW 962 "ECO: no clear run of fill within [ord::dbu_to_microns $reach] um of ($target_x, $target_y)\
      holds [$master getName] for $name."
  }
  lassign $best distance y k x orient
  set width [$master getWidth]
  set row_runs [dict get $runs $y]
  lassign [lindex $row_runs $k] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1]
  }
  dict set runs $y [lreplace $row_runs $k $k {*}$pieces]
  foreach cell [dict get $fill_by_row $y] {
    lassign $cell f0 f1 fill
    if {$f0 < $x + $width && $f1 > $x} {
      dict set removed [$fill getName] $fill
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [list $inst $distance]
}

# the shapes of a net's wire, for the route guides of the net that takes over its path
proc write_wire {stream net name} {
  puts $stream "net $name"
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "segment"} {
      puts $stream [join $shape]
    } else {
      puts $stream [join [concat via [lrange $shape 2 end]]]
    }
  }
}

# placement and netlist edits
# An output's inner net keeps the long wire from the register's buffer to the pin, and its new route ended on the new
# buffer's small gate with a Metal3 antenna ratio of up to 501 (limit 200) on the first trial, so an inner net whose
# driver lies more than 300 um from the new buffer gets a diode beside that gate.
set diode [$db findMaster sg13g2_antennanp]
set wires [open $::env(ECO_DIR)/old_wires.txt w]
set removed [dict create]
set changed_nets {}
set report {}
set index 0
set diodes 0
foreach change $changes {
  lassign $change bterm master
  set port [$bterm getName]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  lassign [port_center $bterm] port_x port_y
  lassign [place_cell $master [expr {$input ? "A" : "X"}] $port_x $port_y boundary_buffer_$index $limit] inst distance

  # every cell on the port's net moves to an inner net, which the new buffer drives or is driven by
  set port_net [$bterm getNet]
  set inner [odb::dbNet_create $block boundary_net_$index]
  $inner setSigType SIGNAL
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $port_net
  }
  # The inner net is routed along the port net's old path, whose tracks the old wire frees: on the first trials, with
  # guides from a global route, the result nets' new routes crossed the file's south edge through other nets' wires
  # (88 shorts and spacing violations left after three iterations).
  if {[$port_net getWire] ne "NULL"} {
    write_wire $wires $port_net [$inner getName]
    odb::dbWire_destroy [$port_net getWire]
  }
  lappend changed_nets [$port_net getName] [$inner getName]
  lassign [$inst getLocation] x y
  set cell_note ""

  if {!$input} {
    set gate [[$inst findITerm A] getBBox]
    set gate_x [expr {([$gate xMin] + [$gate xMax]) / 2}]
    set gate_y [expr {([$gate yMin] + [$gate yMax]) / 2}]
    set length 0
    foreach iterm [$inner getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
        set length [expr {abs([$driver xMin] - $gate_x) + abs([$driver yMin] - $gate_y)}]
      }
    }
    if {$length > 300 * $dbu} {
      set protection [lindex [place_cell $diode A $gate_x $gate_y boundary_diode_$index [expr {20 * $dbu}]] 0]
      [$protection findITerm A] connect $inner
      set cell_note " boundary_diode_$index"
      incr diodes
    }
  }
  # the room next to the pin where the inner net joins the new cells
  set room [$bterm getBBox]
  set near [list [$room xMin] [$room yMin] [$room xMax] [$room yMax]]
  foreach iterm [concat [$inst getITerms] [$inner getITerms]] {
    if {[$iterm getInst] eq $inst || [string match boundary_diode_* [[$iterm getInst] getName]]} {
      set box [$iterm getBBox]
      set near [list [expr {min([lindex $near 0], [$box xMin])}] [expr {min([lindex $near 1], [$box yMin])}] \
        [expr {max([lindex $near 2], [$box xMax])}] [expr {max([lindex $near 3], [$box yMax])}]]
    }
  }
  puts $wires "room [join $near]"
  lappend report [format "%-16s %-18s %-14s %10.2f %10.2f %8.1f%s" $port [$inst getName] [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / $dbu}] $cell_note]
  incr index
}

close $wires

# fill again in the gaps only
dict for {name fill} $removed {
  odb::dbInst_destroy $fill
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set added_fill [expr {[llength [$block getInsts]] - $before}]
source [file join [file dirname [info script]] connect_held.tcl]
check_placement -verbose

utl::info FLW 963 "ECO: $index buffers and $diodes diodes placed, [dict size $removed] fill cells taken out, $added_fill put back in the gaps,\
  [llength $changed_nets] nets to route."
set stream [open $::env(ECO_DIR)/changes.rpt w]
puts $stream [format "%-16s %-18s %-14s %10s %10s %8s" port cell master x_um y_um pin_um]
puts $stream [join $report \n]
puts $stream "\nfill taken out: [dict size $removed]\nfill put back: $added_fill"
close $stream
set stream [open $::env(ECO_DIR)/changed_nets.txt w]
puts $stream [join $changed_nets \n]
close $stream
write_db $::env(ECO_DIR)/placed.odb
write_def $::env(ECO_DIR)/placed.def
