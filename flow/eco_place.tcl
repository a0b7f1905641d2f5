# ECO_IN=<routed, filled database> ECO_CHANGES=<change script> ECO_DIR=<folder> FILL_CELLS="..." \
#   openroad -exit -no_init flow/eco_place.tcl
# Applies a gate-level change to a routed database. The change script finds its objects by query and edits the
# netlist through the eco:: procedures below, which keep count of the new cells and of every existing net that a
# change touches. Cells that the change leaves without loads are removed. New cells go on runs of fill near their
# connections; only the fill under them is taken out, and no other cell moves. The touched nets lose their wires,
# and the later steps route them with the new nets in a scratch session (flow/eco_route.tcl).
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

namespace eval eco {
  variable new_cells {}
  variable new_nets {}
  variable touched [dict create]
  variable registers [dict create]
  variable buffers [dict create]
  variable removed {}
  variable max_fanout 8
}

# every signal net's pins before the change, so that the route guides can tell a touched net's new pins
set eco_original_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    dict set eco_original_pins [$net getName] [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
  }
}

# registers by their RTL name, the part of the instance name before yosys's '$' suffix
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [lindex [split [$inst getName] \$] 0]]
    dict lappend eco::registers $name $inst
  }
}

proc eco::register {name} {
  variable registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    utl::error FLW 972 "ECO: no single register $name."
  }
  return [dict get $registers $name]
}

proc eco::instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "ECO: no instance $name."
  }
  return $inst
}

proc eco::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 974 "ECO: [$inst getName]/$pin has no net."
  }
  return [$iterm getNet]
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco::loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc eco::fanout {net} {
  return [expr {[llength [eco::loads $net]] + [llength [$net getBTerms]]}]
}

proc eco::cell {master_name name} {
  variable new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 975 "ECO: no cell $master_name."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 976 "ECO: cannot create $name."
  }
  lappend new_cells $inst
  return $inst
}

proc eco::net {name} {
  variable new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 977 "ECO: cannot create net $name."
  }
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

proc eco::touch {net} {
  variable touched
  variable new_nets
  if {$net ni $new_nets} {
    dict set touched [$net getName] $net
  }
}

proc eco::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 978 "ECO: [$inst getName] has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    eco::disconnect $inst $pin
  }
  $iterm connect $net
  eco::touch $net
}

proc eco::disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    eco::touch $net
  }
}

# A net that takes count more loads, or a buffer's output next to it where that would exceed the fan-out limit.
# One buffer serves each net.
proc eco::load_net {net count} {
  variable buffers
  variable max_fanout
  if {[eco::fanout $net] + $count <= $max_fanout} {
    return $net
  }
  if {[dict exists $buffers [$net getName]]} {
    set out [dict get $buffers [$net getName]]
    if {[eco::fanout $out] + $count <= $max_fanout} {
      return $out
    }
  }
  foreach iterm [eco::loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set out [eco::pin_net [$iterm getInst] X]
      if {[eco::fanout $out] + $count <= $max_fanout} {
        return $out
      }
    }
  }
  set index [dict size $buffers]
  set buffer [eco::cell sg13g2_buf_1 eco_load_buffer_$index]
  set out [eco::net eco_load_net_$index]
  # a full net hands one combinational load over to the buffer
  if {[eco::fanout $net] + 1 > $max_fanout} {
    set moved ""
    foreach iterm [eco::loads $net] {
      if {![[[$iterm getInst] getMaster] isSequential] && [$iterm getInst] ni $eco::new_cells} {
        set moved $iterm
        break
      }
    }
    if {$moved eq ""} {
      utl::error FLW 979 "ECO: net [$net getName] has no room for a buffer ([eco::fanout $net] loads)."
    }
    $moved disconnect
    $moved connect $out
    eco::touch $net
  }
  eco::connect $buffer A $net
  eco::connect $buffer X $out
  dict set buffers [$net getName] $out
  return $out
}

proc eco::tie {kind name} {
  set cell [eco::cell [expr {$kind eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}] $name]
  set net [eco::net ${name}_net]
  eco::connect $cell [expr {$kind eq "high" ? "L_HI" : "L_LO"}] $net
  return $net
}

# a module from a mapped netlist (flow/eco_module.py), its ports bound by a dict of port bit to net
proc eco::copy_module {list prefix ports} {
  set stream [open $list]
  set lines [split [read $stream] \n]
  close $stream
  set cells [dict create]
  set nets [dict create]
  set port_loads [dict create]
  foreach line $lines {
    if {[lindex $line 0] eq "pin" && [string match port:* [lindex $line 3]]} {
      dict incr port_loads [lindex $line 3]
    }
  }
  set count 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    switch -- [lindex $line 0] {
      cell {
        dict set cells [lindex $line 2] [eco::cell [lindex $line 1] $prefix.[lindex $line 2]]
        incr count
      }
      pin {
        lassign $line kind name pin key
        if {[string match port:* $key]} {
          set bit [string range $key 5 end]
          if {![dict exists $ports $bit]} {
            utl::error FLW 980 "ECO: port $bit of $prefix is not bound."
          }
          set net [dict get $ports $bit]
          if {[lsearch -exact $eco::new_nets $net] < 0 && ![[[dict get $cells $name] findITerm $pin] isOutputSignal]} {
            # existing nets take the module's loads in one go, through a buffer where the limit needs one
            if {![dict exists $nets $key]} {
              dict set nets $key [eco::load_net $net [dict get $port_loads $key]]
            }
            set net [dict get $nets $key]
          }
        } else {
          if {![dict exists $nets $key]} {
            dict set nets $key [eco::net $prefix.$key]
          }
          set net [dict get $nets $key]
        }
        eco::connect [dict get $cells $name] $pin $net
      }
      default {
        utl::error FLW 981 "ECO: cannot read '$line' in $list."
      }
    }
  }
  utl::info FLW 985 "ECO: $count cells of $list copied as $prefix."
}

# scan chains from each scan_in port, through buffers and delay cells to the next scan data pin
proc eco::next_scan_pins {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [eco::loads $current] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend todo [eco::pin_net [$iterm getInst] X]
      }
    }
  }
  return $found
}

proc eco::chains {count} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      utl::error FLW 986 "ECO: no port scan_in\[$index\]."
    }
    set net [$port getNet]
    set flops {}
    while {1} {
      set next [eco::next_scan_pins $net]
      if {[llength $next] != 1} {
        break
      }
      set flop [[lindex $next 0] getInst]
      lappend flops $flop
      set net [eco::pin_net $flop Q]
    }
    lappend chains $flops
  }
  return $chains
}

# A new scan flop goes into the shortest chain but those excluded, the nearest one to the given point on a tie,
# after that chain's nearest flop. Returns the chain's index.
proc eco::stitch {flop chains_name x y exclude} {
  upvar $chains_name chains
  set lengths {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {$index ni $exclude} {
      lappend lengths [llength [lindex $chains $index]]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[llength $chain] != $shortest || $index in $exclude} {
      continue
    }
    for {set position 0} {$position < [llength $chain]} {incr position} {
      lassign [[lindex $chain $position] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $position]
      }
    }
  }
  lassign $best distance index position
  set chain [lindex $chains $index]
  set before [lindex $chain $position]
  set next [eco::next_scan_pins [eco::pin_net $before Q]]
  if {[llength $next] != 1} {
    utl::error FLW 987 "ECO: the chain after [$before getName] does not lead to one scan input."
  }
  set next_pin [lindex $next 0]
  set link [$next_pin getNet]
  eco::connect $flop SCD $link
  set out [[$flop findITerm Q] getNet]
  if {$out eq "NULL"} {
    set out [eco::net [$flop getName]_scan]
    eco::connect $flop Q $out
  }
  $next_pin disconnect
  $next_pin connect $out
  eco::touch $link
  lset chains $index [linsert $chain [expr {$position + 1}] $flop]
  utl::info FLW 988 "ECO: [$flop getName] in scan chain $index after [$before getName],\
    [llength [lindex $chains $index]] flops."
  return $index
}

# the edits
source $::env(ECO_CHANGES)

# cells left without loads, and the cells that then lose all theirs
set sweep [dict values $eco::touched]
while {[llength $sweep] > 0} {
  set sweep [lassign $sweep net]
  if {[llength [$net getBTerms]] == 0 && [llength [eco::loads $net]] == 0} {
    set driver [eco::driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {$inst in $eco::new_cells || [[$inst getMaster] isSequential]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco::fanout [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
        $iterm disconnect
        eco::touch $pin_net
        lappend sweep $pin_net
      }
    }
    lappend eco::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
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

# touched nets lose their wires (kept as shapes for the route guides), and nets left with one pin or none go
set old_shapes [dict create]
set changed_nets {}
foreach {name net} $eco::touched {
  if {[$net getWire] ne "NULL"} {
    dict set old_shapes $name [wire_shapes $net]
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      utl::error FLW 989 "ECO: net $name is left with one pin."
    }
    odb::dbNet_destroy $net
    continue
  }
  lappend changed_nets $name
}
foreach net $eco::new_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    utl::error FLW 990 "ECO: new net [$net getName] has fewer than two pins."
  }
  lappend changed_nets [$net getName]
}

# placement targets: a new cell is drawn to the driver of each existing net it reads, the loads of each existing
# net it drives and the other pins of its new nets
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set position [dict create]
set anchors [dict create]
set sum_x 0.0
set sum_y 0.0
set anchor_count 0
foreach inst $eco::new_cells {
  set points {}
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set is_new [expr {$net in $eco::new_nets}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {$other_inst in $eco::new_cells} {
        lappend links $other_inst
      } elseif {$is_new || ([$iterm isOutputSignal] ? ![$other isOutputSignal] : [$other isOutputSignal])} {
        lappend points [inst_center $other_inst]
      }
    }
  }
  dict set anchors $inst [list $points $links]
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr anchor_count
  }
}
if {$anchor_count == 0} {
  utl::error FLW 991 "ECO: the new cells connect to no existing cell."
}
set center [list [expr {$sum_x / $anchor_count}] [expr {$sum_y / $anchor_count}]]
foreach inst $eco::new_cells {
  dict set position $inst $center
}
# mean of a new cell's fixed points and its new neighbours' positions
proc target_of {inst} {
  global anchors position
  lassign [dict get $anchors $inst] points links
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  foreach link $links {
    lappend xs [lindex [dict get $position $link] 0]
    lappend ys [lindex [dict get $position $link] 1]
  }
  if {[llength $xs] == 0} {
    return [dict get $position $inst]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco::new_cells {
    dict set position $inst [target_of $inst]
  }
}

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

# Wires that stay, near the new cells. A held Metal1 wire may not cross a new cell, and held Metal2 wires and via
# landings may not cover its pins: the router keeps held wiring as it is and cannot mend such shorts.
set margin [expr {80 * $dbu}]
set xs [lmap inst $eco::new_cells {lindex [dict get $position $inst] 0}]
set ys [lmap inst $eco::new_cells {lindex [dict get $position $inst] 1}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set bucket [expr {5 * $dbu}]
set blocked [dict create]
proc add_obstacle {kind x0 y0 x1 y1} {
  global blocked bucket
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend blocked $i,$j [list $kind $x0 $y0 $x1 $y1]
    }
  }
}
lassign $region rx0 ry0 rx1 ry1
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box xMin] > $rx1 || [$box xMax] < $rx0 || [$box yMin] > $ry1 || [$box yMax] < $ry0} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "segment" && [lindex $shape 1] in {Metal1 Metal2}} {
      lassign $shape kind layer xa ya xb yb
      add_obstacle $layer [expr {min($xa, $xb) - 100}] [expr {min($ya, $yb) - 100}] [expr {max($xa, $xb) + 100}] \
        [expr {max($ya, $yb) + 100}]
    } elseif {[lindex $shape 0] eq "via" && [regexp {^Via[12]} [lindex $shape 1]]} {
      lassign $shape kind name bottom top xa ya
      add_obstacle [expr {[string match Via1* $name] ? "Metal1" : "Metal2"}] \
        [expr {$xa - 200}] [expr {$ya - 200}] [expr {$xa + 200}] [expr {$ya + 200}]
      add_obstacle Metal2 [expr {$xa - 200}] [expr {$ya - 200}] [expr {$xa + 200}] [expr {$ya + 200}]
    }
  }
}

proc hits {kind x0 y0 x1 y1} {
  global blocked bucket
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $blocked $i,$j]} {
        continue
      }
      foreach obstacle [dict get $blocked $i,$j] {
        lassign $obstacle layer a b c d
        if {$layer eq $kind && $a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# whether a master placed at x y is clear of held Metal1 inside its rails, and keeps its signal and clock pins clear
# of held Metal2 with room for a via beside them
proc cell_clear {master x y orient} {
  set height [$master getHeight]
  if {[hits Metal1 [expr {$x + 50}] [expr {$y + 400}] [expr {$x + [$master getWidth] - 50}] \
    [expr {$y + $height - 400}]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set x0 [expr {$x + [$box xMin] - 250}]
    set x1 [expr {$x + [$box xMax] + 250}]
    if {$orient eq "MX"} {
      set y0 [expr {$y + $height - [$box yMax] - 250}]
      set y1 [expr {$y + $height - [$box yMin] + 250}]
    } else {
      set y0 [expr {$y + [$box yMin] - 250}]
      set y1 [expr {$y + [$box yMax] + 250}]
    }
    if {[hits Metal2 $x0 $y0 $x1 $y1]} {
      return 0
    }
  }
  return 1
}

# nearest clear place on a run of fill to a point: {distance y run x orient}
proc nearest_run {master target_x target_y reach} {
  global runs rows
  set width [$master getWidth]
  set best ""
  dict for {y row_runs} $runs {
    if {abs($y - $target_y) > $reach} {
      continue
    }
    set row [dict get $rows $y]
    set orient [$row getOrient]
    set origin [[$row getBBox] xMin]
    set site [$row getSpacing]
    for {set k 0} {$k < [llength $row_runs]} {incr k} {
      lassign [lindex $row_runs $k] x0 x1
      if {$x1 - $x0 < $width || $x1 < $target_x - $reach || $x0 > $target_x + $reach} {
        continue
      }
      set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$origin + int(floor(($x - $origin) / double($site))) * $site}]
      if {$x < $x0} {
        incr x $site
      }
      if {$x + $width > $x1} {
        continue
      }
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
        if {[cell_clear $master $trial $y $orient]} {
          set x $trial
          break
        }
      }
      if {$x eq ""} {
        continue
      }
      set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($y + [$master getHeight] / 2.0 - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $y $k $x $orient]
      }
    }
  }
  return $best
}

# New cells are placed one by one, those with the most fixed connections first; each later cell's target is taken
# again from its placed neighbours.
set order [lsort -integer -decreasing -index 1 [lmap inst $eco::new_cells {
  list $inst [llength [lindex [dict get $anchors $inst] 0]]
}]]
set removed_fill [dict create]
set report {}
foreach entry $order {
  set inst [lindex $entry 0]
  lassign [target_of $inst] target_x target_y
  set master [$inst getMaster]
  set best ""
  foreach reach [list [expr {20 * $dbu}] [expr {60 * $dbu}] [expr {150 * $dbu}]] {
    set best [nearest_run $master $target_x $target_y $reach]
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "ECO: no clear run of fill holds [$master getName] for [$inst getName]."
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
      dict set removed_fill [$fill getName] $fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set position $inst [inst_center $inst]
  lappend report [format "%-44s %-16s %9.2f %9.2f %7.1f" [$inst getName] [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}

# fill again in the gaps only, those of removed cells too
dict for {name fill} $removed_fill {
  odb::dbInst_destroy $fill
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set added_fill [expr {[llength [$block getInsts]] - $before}]
source [file join [file dirname [info script]] connect_held.tcl]
check_placement -verbose

utl::info FLW 963 "ECO: [llength $eco::new_cells] cells added, [llength $eco::removed] removed,\
  [dict size $removed_fill] fill cells taken out, $added_fill put back, [llength $changed_nets] nets to route."
set stream [open $::env(ECO_DIR)/changes.rpt w]
puts $stream [format "%-44s %-16s %9s %9s %7s" cell master x_um y_um from_um]
puts $stream [join $report \n]
puts $stream "\nremoved:"
foreach cell $eco::removed {
  puts $stream "  [join $cell]"
}
puts $stream "\ncells added: [llength $eco::new_cells]\ncells removed: [llength $eco::removed]"
puts $stream "nets touched: [dict size $eco::touched]\nnets added: [llength $eco::new_nets]"
puts $stream "nets to route: [llength $changed_nets]"
puts $stream "fill taken out: [dict size $removed_fill]\nfill put back: $added_fill"
close $stream
set stream [open $::env(ECO_DIR)/changed_nets.txt w]
puts $stream [join $changed_nets \n]
close $stream

# Each touched net's old wire, and a room from each of its new pins to the nearest point of that wire: the route
# guides of a touched net follow the tracks that it held, which no other net uses, and reach out only to its new
# pins (flow/eco_nets.py guides).
proc nearest_on_wire {shapes x y} {
  set best ""
  foreach shape $shapes {
    if {[lindex $shape 0] eq "segment"} {
      lassign $shape kind layer xa ya xb yb
      set px [expr {min(max($x, min($xa, $xb)), max($xa, $xb))}]
      set py [expr {min(max($y, min($ya, $yb)), max($ya, $yb))}]
    } else {
      lassign [lrange $shape 4 5] px py
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}
set stream [open $::env(ECO_DIR)/old_wires.txt w]
set rooms 0
set written 0
foreach name $changed_nets {
  if {![dict exists $old_shapes $name] || [llength [dict get $old_shapes $name]] == 0} {
    continue
  }
  set shapes [dict get $old_shapes $name]
  incr written
  puts $stream "net $name"
  foreach shape $shapes {
    if {[lindex $shape 0] eq "segment"} {
      puts $stream [join $shape]
    } else {
      lassign $shape kind via bottom top x y
      puts $stream "via $bottom $top $x $y"
    }
  }
  set original [expr {[dict exists $eco_original_pins $name] ? [dict get $eco_original_pins $name] : {}}]
  foreach iterm [[$block findNet $name] getITerms] {
    if {[string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] in $original} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_on_wire $shapes $x $y] px py
    puts $stream "room [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]"
    incr rooms
  }
}
close $stream
utl::info FLW 961 "ECO: old wires of $written touched nets written as guides, $rooms rooms to new pins."
write_db $::env(ECO_DIR)/placed.odb
write_def $::env(ECO_DIR)/placed.def
