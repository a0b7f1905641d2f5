# usage: SPARES_ODB=build/flow/.../6_final.odb openroad -exit -no_init scripts/list_spares.tcl
if {![info exists ::env(SPARES_ODB)] || ![file readable $::env(SPARES_ODB)]} {
  puts "list_spares: set SPARES_ODB to a readable placed or routed database"
  exit 2
}
read_db $::env(SPARES_ODB)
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the spares' figures
set group_count 54
set group_mix {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_tielo 3}
set flop_count 32
set flop_master sg13g2_sdfrbpq_1
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_fanout 8
set register_reach 30.0
set sram_clearance 10.0
set channel_depth 80.0
set buffer_clearance 30.0

# spares by name and by property
set groups [dict create]
set flops {}
set flop_ties {}
set named 0
set cells 0
set spare_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  set name [$inst getName]
  set property [odb::dbStringProperty_find $inst spare]
  set prefixed [string match spare_* $name]
  if {$property eq "NULL" && !$prefixed} {
    continue
  }
  incr named
  if {$property eq "NULL" || !$prefixed} {
    judge 0 "$name: [expr {$prefixed ? {no spare property} : {spare property on a cell without the spare_ prefix}}]"
    continue
  }
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr masters [$master getName]
  lassign [$property getValue] kind owner
  if {$kind eq "group"} {
    dict lappend groups $owner $inst
  } elseif {$kind eq "flop" && [$master getName] eq $flop_master} {
    lappend flops $inst
  } elseif {$kind eq "flop" && [$master getName] in $tie_masters} {
    lappend flop_ties $inst
  } else {
    judge 0 "$name: spare property '[$property getValue]' on [$master getName]"
  }
}
judge [expr {$named > 0}] "$named spare cells by the spare_ prefix and property"

# tie cells: a spare's input net must be driven by a spare tie cell, with at most eight loads
proc tied {iterm} {
  global tie_masters tie_fanout
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
    return "on [$net getName], not driven by one cell"
  }
  set driver [lindex $drivers 0]
  if {[[$driver getMaster] getName] ni $tie_masters || [odb::dbStringProperty_find $driver spare] eq "NULL"} {
    return "driven by [$driver getName] ([[$driver getMaster] getName]), not a spare tie cell"
  }
  if {[llength [$net getITerms]] - 1 > $tie_fanout} {
    return "its tie cell [$driver getName] has [expr {[llength [$net getITerms]] - 1}] loads"
  }
  return ""
}

# keep-outs: SRAMs and their pin channels, the sample channels, placement blockages and pin buffers
set keep_outs {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set x0 [expr {[um [$box xMin]] - $sram_clearance}]
    set x1 [expr {[um [$box xMax]] + $sram_clearance}]
    lappend keep_outs [list "SRAM [$inst getName]" $x0 [expr {[um [$box yMin]] - $sram_clearance}] $x1 \
      [expr {[um [$box yMax]] + $sram_clearance}]]
    if {[$inst getOrient] eq "R0"} {
      lappend keep_outs [list "pin channel of [$inst getName]" $x0 [expr {[um [$box yMin]] - $channel_depth}] $x1 \
        [um [$box yMin]]]
    } else {
      lappend keep_outs [list "pin channel of [$inst getName]" $x0 [um [$box yMax]] $x1 \
        [expr {[um [$box yMax]] + $channel_depth}]]
    }
  } elseif {[odb::dbStringProperty_find $inst pin_buffer_site] ne "NULL"} {
    lappend keep_outs [list "pin buffer [$inst getName]" [expr {[um [$box xMin]] - $buffer_clearance}] \
      [expr {[um [$box yMin]] - $buffer_clearance}] [expr {[um [$box xMax]] + $buffer_clearance}] \
      [expr {[um [$box yMax]] + $buffer_clearance}]]
  }
}
set channels [odb::dbStringProperty_find $block "region sample_channels boxes"]
if {$channels eq "NULL"} {
  judge 0 "sample channel boxes recorded on the block"
} else {
  foreach {x0 y0 x1 y1} [$channels getValue] {
    lappend keep_outs [list "sample channel" [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list "blockage" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc keep_out_of {inst} {
  global keep_outs
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      return $name
    }
  }
  return ""
}

# groups
puts [format "\n%-6s %9s %9s %6s %6s  %s" group x_um y_um cells wide place]
set group_faults 0
foreach owner [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $owner]
  set mix [dict create]
  set faults {}
  foreach inst $members {
    dict incr mix [[$inst getMaster] getName]
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] not dont_touch"
    }
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] not placed"
    }
    set place [keep_out_of $inst]
    if {$place ne ""} {
      lappend faults "[$inst getName] in the keep-out of $place"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set fault [tied $iterm]
        if {$fault ne ""} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] $fault"
        }
      } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] ni $tie_masters && [$iterm getNet] ne "NULL"
          && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  foreach {master count} $group_mix {
    set found [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    if {$found != $count} {
      lappend faults "$found $master, not $count"
    }
  }
  if {[dict size $mix] != [dict size $group_mix]} {
    lappend faults "masters [lsort [dict keys $mix]]"
  }
  set xs [lmap inst $members {lindex [centre $inst] 0}]
  set ys [lmap inst $members {lindex [centre $inst] 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys])}]
  if {$width > 40.0} {
    lappend faults [format "spread over %.1f um" $width]
  }
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  puts [format "%-6s %9.1f %9.1f %6d %6.1f  %s" $owner $x $y [llength $members] $width \
    [expr {[llength $faults] ? [join $faults "; "] : "ok"}]]
  if {[llength $faults]} {
    incr group_faults
  }
}
judge [expr {[dict size $groups] == $group_count}] "[dict size $groups] spare gate groups (wanted $group_count)"
judge [expr {$group_faults == 0}] "$group_faults groups off their mix, untied, not dont_touch, used or in a keep-out"

# the port behind a pin, through buffers and delay cells
proc port_behind {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "no net"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return "$master [$driver getName]"
    }
    set iterm [$driver findITerm A]
  }
  return "a tree deeper than 64 cells"
}

# flops: ungated clk_core, beside their register, data tied, free for the tree builder
puts [format "\n%-14s %9s %9s %7s  %-52s %s" flop x_um y_um from_um register state]
set flop_faults 0
foreach flop [lsort -dictionary -index 0 [lmap inst $flops {list [$inst getName] $inst}]] {
  lassign $flop name inst
  set faults {}
  set register [$block findInst [lindex [[odb::dbStringProperty_find $inst spare] getValue] 1]]
  lassign [centre $inst] x y
  set distance -1
  if {$register eq "NULL"} {
    lappend faults "its register is gone"
    set register_name "-"
  } else {
    set register_name [$register getName]
    lassign [centre $register] register_x register_y
    set distance [expr {hypot($x - $register_x, $y - $register_y)}]
    if {$distance > $register_reach} {
      lappend faults [format "%.1f um from its register" $distance]
    }
    set source [port_behind [$register findITerm CLK]]
    if {$source ne "clk_core"} {
      lappend faults "its register is clocked from $source"
    }
  }
  if {[$inst isDoNotTouch]} {
    lappend faults "dont_touch"
  }
  set source [port_behind [$inst findITerm CLK]]
  if {$source ne "clk_core"} {
    lappend faults "clocked from $source"
  }
  set fault [tied [$inst findITerm D]]
  if {$fault ne ""} {
    lappend faults "D $fault"
  }
  set source [port_behind [$inst findITerm SCE]]
  if {$source ne "scan_en"} {
    lappend faults "SCE from $source"
  }
  foreach pin {SCD Q RESET_B} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      lappend faults "$pin unconnected"
    }
  }
  set place [keep_out_of $inst]
  if {$place ne ""} {
    lappend faults "in the keep-out of $place"
  }
  puts [format "%-14s %9.1f %9.1f %7.1f  %-52s %s" $name $x $y $distance $register_name \
    [expr {[llength $faults] ? [join $faults "; "] : "ok"}]]
  if {[llength $faults]} {
    incr flop_faults
  }
}
judge [expr {[llength $flops] == $flop_count}] "[llength $flops] spare flops (wanted $flop_count)"
judge [expr {[llength $flop_ties] == [llength $flops]}] "[llength $flop_ties] tie cells for [llength $flops] spare flops"
judge [expr {$flop_faults == 0}] "$flop_faults spare flops gated, apart from their register, untied, dont_touch or in a\
  keep-out"
foreach tie $flop_ties {
  set place [keep_out_of $tie]
  if {$place ne ""} {
    judge 0 "[$tie getName] in the keep-out of $place"
  }
}

# totals
puts "\nspare cells by master"
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-18s %5d" $master [dict get $masters $master]]
}
set ties 0
foreach master $tie_masters {
  if {[dict exists $masters $master]} {
    incr ties [dict get $masters $master]
  }
}
set spares [expr {$named - $ties}]
puts [format "spare gates and flops %d, with their tie cells %d, of %d cells (%.2f%%, %.2f%% without tie cells)" \
  $spares $named $cells [expr {100.0 * $named / $cells}] [expr {100.0 * $spares / $cells}]]
puts [format "cells without spares %d, spare area %.0f um2" [expr {$cells - $named}] $spare_area]

puts [expr {$failures ? "spare check: $failures failed" : "spare check: passed"}]
exit [expr {$failures ? 1 : 0}]
