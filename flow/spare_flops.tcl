# The spare flops are made after the placement without pins, so that the stitch puts each into the chain that
# passes its register. The spare gates are made only after the final global placement (flow/spare_gates.tcl),
# because the placer would scatter cells that have no connection, and each flop goes back beside its register there,
# since that placement starts afresh.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_count 32
set edge_margin [expr {round(80.0 * $dbu)}]
set sram_margin [expr {round(20.0 * $dbu)}]
set channel_depth [expr {round(90.0 * $dbu)}]

# keep-outs: SRAMs, their pin channels and the channel mouths
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $sram_margin}]
  set x1 [expr {[$box xMax] + $sram_margin}]
  set y0 [expr {[$box yMin] - $sram_margin}]
  set y1 [expr {[$box yMax] + $sram_margin}]
  lappend keep_outs [list $x0 $y0 $x1 $y1]
  if {[$inst getOrient] eq "R0"} {
    lappend keep_outs [list $x0 [expr {[$box yMin] - $channel_depth}] $x1 [$box yMin]]
  } else {
    lappend keep_outs [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $channel_depth}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbStringProperty_create $block spare_keep_outs $keep_outs

# candidates: ungated clk_core scan flops, away from the core's edges and the keep-outs
# Pins are not placed yet, so the edge margin stands in for the pin buffers.
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk_core] getNet]
set candidates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm SCD] eq "NULL" || [regexp {stage[12]_q} [$inst getName]]} {
    continue
  }
  if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "sample_channels"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] + $edge_margin || $x > [$core xMax] - $edge_margin
      || $y < [$core yMin] + $edge_margin || $y > [$core yMax] - $edge_margin} {
    continue
  }
  set clear 1
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend candidates [list $inst $x $y]
  }
}
if {[llength $candidates] < $spare_count} {
  utl::error FLW 940 "Spare flops: [llength $candidates] ungated clk_core flops clear of the keep-outs, $spare_count wanted."
}

# anchors spread over the candidates: the first nearest the core's centre, each next the farthest from those taken
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set distances [lmap entry $candidates {
  expr {hypot([lindex $entry 1] - $centre_x, [lindex $entry 2] - $centre_y)}
}]
set pick [lindex [lsort -real -increasing -indices $distances] 0]
set distances [lmap entry $candidates {expr {1e30}}]
set anchors {}
while {[llength $anchors] < $spare_count} {
  lassign [lindex $candidates $pick] anchor anchor_x anchor_y
  lappend anchors $anchor
  set distances [lmap entry $candidates distance $distances {
    expr {min($distance, hypot([lindex $entry 1] - $anchor_x, [lindex $entry 2] - $anchor_y))}
  }]
  set pick [lindex [lsort -real -decreasing -indices $distances] 0]
}

# the flops, each with its data input tied low and its register's reset
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tielo]
set scan_enable [$block findNet scan_en]
set index 0
foreach anchor $anchors {
  set name [format spare_flop_%02d $index]
  set flop [odb::dbInst_create $block $flop_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set data [odb::dbNet_create $block ${name}_d]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_LO] connect $data
  [$flop findITerm D] connect $data
  [$flop findITerm Q] connect $output
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SCE] connect $scan_enable
  set reset [[$anchor findITerm RESET_B] getNet]
  if {$reset eq "NULL"} {
    utl::error FLW 942 "Spare flops: [$anchor getName] has no reset net."
  }
  [$flop findITerm RESET_B] connect $reset

  lassign [$anchor getLocation] x y
  set x [expr {$x + [[$anchor getMaster] getWidth]}]
  foreach inst [list $flop $tie] {
    $inst setOrient [$anchor getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    odb::dbStringProperty_create $inst spare [list flop [$anchor getName]]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr index
}
utl::info FLW 941 "Spare flops: $spare_count beside ungated clk_core flops, from [llength $candidates] clear of the\
  keep-outs."
