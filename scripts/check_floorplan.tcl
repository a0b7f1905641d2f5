# usage: PLACED_ODB=build/flow/.../3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# openroad takes no script arguments, so the database comes in PLACED_ODB and the settings in FLOW_CONFIG.
if {![info exists ::env(PLACED_ODB)]} {
  puts "check_floorplan: set PLACED_ODB to the placed database"
  exit 2
}
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set failures 0

proc judge {passed text} {
  global failures
  if {$passed} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# flow settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach {name wanted} {DIE_AREA {0 0 1751.49 1174.385} CORE_AREA {10.08 11.34 1741.44 1164.24} MAX_ROUTING_LAYER Metal5
    MIN_ROUTING_LAYER Metal2} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  judge [expr {$value eq $wanted}] "setting $name is $value (wanted $wanted)"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect - 1.5) < 0.015}] [format "die %.1f x %.1f um, aspect %.3f (wanted 3:2)" [um [$die dx]] [um [$die dy]] $aspect]
# the outline frozen with the RTL
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
judge [expr {abs([um [$die dx]] - 1751.49) < 0.01 && abs([um [$die dy]] - 1174.385) < 0.01}] \
  [format "die area %.0f um2 (wanted the frozen 1,751.49 x 1,174.385 um)" $die_area]

# utilization
# The outline was sized on the synthesized netlist, before the flow added buffers, scan flops and a tie cell
# for each flop without a reset, so buffers and ties are left out and scan flops count at their plain size.
set macros {}
set cells {}
set placed_area 0.0
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
    set start_area [expr {$start_area + $area}]
    continue
  }
  lappend cells $inst
  set name [$master getName]
  # buffers, ties, delay cells and the clock tree came after synthesis
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_tie* $name] || [string match sg13g2_dlygate* $name]
      || [regexp {^(clock_|clk_core_trunk_)} [$inst getName]]} {
    continue
  }
  if {[regsub {^sg13g2_sdf} $name sg13g2_df plain]} {
    set plain_master [[ord::get_db] findMaster $plain]
    set area [expr {[um [$plain_master getWidth]] * [um [$plain_master getHeight]]}]
  }
  set start_area [expr {$start_area + $area}]
}
set start_utilization [expr {100.0 * $start_area / $core_area}]
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
judge [expr {abs($start_utilization - 54.0) <= 3.0}] [format "utilization at the outline %.1f%% (wanted 54%%)" $start_utilization]
judge [expr {$placed_utilization <= 72.0}] [format "utilization as placed %.1f%% (at most 72%%)" $placed_utilization]

# SRAMs
proc facing_gap {inst} {
  global macros core_bottom core_top
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    set edge [um [$box yMin]]
    set gap [expr {$edge - $core_bottom}]
  } else {
    set edge [um [$box yMax]]
    set gap [expr {$core_top - $edge}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [um [$other_box xMax]] <= $left || [um [$other_box xMin]] >= $right} {
      continue
    }
    if {[$inst getOrient] eq "R0" && [um [$other_box yMax]] <= $edge} {
      set gap [expr {min($gap, $edge - [um [$other_box yMax]])}]
    }
    if {[$inst getOrient] eq "MX" && [um [$other_box yMin]] >= $edge} {
      set gap [expr {min($gap, [um [$other_box yMin]] - $edge)}]
    }
  }
  return $gap
}
judge [expr {[llength $macros] == 6}] "[llength $macros] SRAMs (wanted 6)"
set stack {}
foreach inst $macros {
  set orient [$inst getOrient]
  judge [expr {$orient eq "R0" || $orient eq "MX"}] "[$inst getName] orientation $orient (R0 or MX)"
  set gap [facing_gap $inst]
  judge [expr {$gap >= 79.0}] [format "%s pin edge faces %.1f um of channel (at least 79)" [$inst getName] $gap]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend stack $inst
  }
}
set stack_left [tcl::mathfunc::min {*}[lmap inst $stack {um [[$inst getBBox] xMin]}]]
set stack_right [tcl::mathfunc::max {*}[lmap inst $stack {um [[$inst getBBox] xMax]}]]
set stack_bottom [tcl::mathfunc::min {*}[lmap inst $stack {um [[$inst getBBox] yMin]}]]
set stack_top [tcl::mathfunc::max {*}[lmap inst $stack {um [[$inst getBBox] yMax]}]]
judge [expr {$core_right - $stack_right < 1.0 && $stack_bottom - $core_bottom < 1.0}] \
  [format "sample stack in the south-east corner (%.1f to %.1f, %.1f to %.1f um)" $stack_left $stack_right $stack_bottom $stack_top]
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      judge [expr {[um [[$inst getBBox] xMin]] - $core_left < 1.0}] "[$inst getName] on the west edge"
    }
  }
}

# macros legal
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[um [$box xMin]] >= $core_left - 0.001 && [um [$box xMax]] <= $core_right + 0.001
    && [um [$box yMin]] >= $core_bottom - 0.001 && [um [$box yMax]] <= $core_top + 0.001}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % 5 == 0 && $y % 5 == 0}]
  set apart 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      set apart 0
    }
  }
  if {!($inside && $on_grid && $apart && [$inst isFixed])} {
    puts "      [$inst getName]: inside $inside, on grid $on_grid, apart $apart, fixed [$inst isFixed]"
    incr illegal
  }
}
judge [expr {$illegal == 0}] "$illegal SRAMs outside the core, off the grid, overlapping or not fixed"

# supplies
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unsupplied < 5} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unsupplied
    }
  }
}
judge [expr {$unsupplied == 0}] "$unsupplied supply pins unconnected"

# keep-outs
# No cell may lie within the 4 um halo of an SRAM or on a placement blockage.
set halo 4.0
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[um [$box xMin]] - $halo + 0.01}] [expr {[um [$box yMin]] - $halo + 0.01}] \
    [expr {[um [$box xMax]] + $halo - 0.01}] [expr {[um [$box yMax]] + $halo - 0.01}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right [um [$box xMax]]
  set top [um [$box yMax]]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells in SRAM halos or placement blockages"

# pins
set die_left [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set taps_bottom $core_top
set polarity_top $core_bottom
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set taps_bottom [um [[$inst getBBox] yMin]]
  }
  if {$name eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    set polarity_top [um [[$inst getBBox] yMax]]
  }
}
proc pin_side {bterm} {
  global die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set side [lindex [lsort -real -index 1 [list [list west [expr {$x - $die_left}]] [list east [expr {$die_right - $x}]] \
    [list south [expr {$y - $die_bottom}]] [list north [expr {$die_top - $y}]]]] 0 0]
  return [list $side $x $y]
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "      $name is not placed"
    incr misplaced
    continue
  }
  lassign [pin_side $bterm] side x y
  switch -glob -- $name {
    clk_core - rst_core_n {
      set good [expr {hypot($x - $die_left, $y - $die_bottom) <= 30.0}]
      set wanted "within 30 um of the south-west corner"
    }
    clk_fe - rst_fe_n - sample_* {
      set good [expr {$side eq "south" && $x < $stack_left && $x > $stack_left - 300.0}]
      set wanted "south, just west of the stack"
    }
    tap_* - sts_* {
      set good [expr {$side eq "west" && $y > $taps_bottom && $y < $polarity_top}]
      set wanted "west, at the tap and polarity SRAMs"
    }
    result_* {
      set good [expr {$side eq "east" && $y > $stack_top}]
      set wanted "east, above the stack"
    }
    scan_* - test_mode {
      set good [expr {$side eq "north"}]
      set wanted "north"
    }
    default {
      set good 0
      set wanted "a known interface"
    }
  }
  if {!$good} {
    puts [format "      %s at %.1f, %.1f on the %s edge, wanted %s" $name $x $y $side $wanted]
    incr misplaced
  }
}
judge [expr {$misplaced == 0}] "$misplaced of $signal_pins signal pins off their side"

# cluster region: its north box, and every box
set property [odb::dbStringProperty_find $block "region cluster"]
set all_boxes [odb::dbStringProperty_find $block "region cluster boxes"]
if {$property eq "NULL" || $all_boxes eq "NULL"} {
  judge 0 "cluster region recorded"
} else {
  set members [lindex [$property getValue] 4]
  set boxes {}
  set region_area 0.0
  foreach {bx0 by0 bx1 by1} [$all_boxes getValue] {
    lappend boxes [list [um $bx0] [um $by0] [um $bx1] [um $by1]]
    set region_area [expr {$region_area + ([um $bx1] - [um $bx0]) * ([um $by1] - [um $by0])}]
  }
  # the recorded bounding box of the cluster's regions
  lassign [lmap dbu [lrange [$property getValue] 0 3] {um $dbu}] x0 y0 x1 y1
  judge [expr {abs($y1 - $core_top) < 1.0 && $y0 > $stack_top && $members > 0}] \
    [format "cluster region %.0f to %.0f, %.0f to %.0f um along the north edge, %d members" $x0 $x1 $y0 $y1 $members]
  judge [expr {[llength $boxes] >= 1}] [format "cluster region of %d boxes, %.0f um2" [llength $boxes] $region_area]
  set inside 0
  set total 0
  set cluster_area 0.0
  foreach inst $cells {
    if {![string match u_residual_file* [$inst getName]] && ![string match g_recorr* [$inst getName]]} {
      continue
    }
    incr total
    set master [$inst getMaster]
    set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {[um $x] >= $bx0 - 0.01 && [um $x] <= $bx1 && [um $y] >= $by0 - 0.01 && [um $y] <= $by1} {
        incr inside
        break
      }
    }
  }
  judge [expr {$total > 0 && $inside >= 0.95 * $total}] "$inside of $total cluster cells inside the region"
  # Sized at 55% before placement; the tree and repair add cells inside it.
  set density [expr {$region_area > 0 ? 100.0 * $cluster_area / $region_area : 0.0}]
  judge [expr {$density >= 50.0 && $density <= 70.0}] [format "cluster density %.0f%% of the region (sized at 61%%)" $density]
}

# routing layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr high
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
judge [expr {$high == 0}] "$high signal nets or pins above Metal5"
set top_metal_2 0
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal_2
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
judge [expr {$top_metal_2 == 0}] "$top_metal_2 supply shapes on TopMetal2"
judge [expr {[lsort -unique $supply_pins] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_pins] (wanted TopMetal1)"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: passed"}]
exit [expr {$failures ? 1 : 0}]
