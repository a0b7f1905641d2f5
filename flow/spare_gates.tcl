set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# keep-outs: SRAMs, their channels and blockages as the spare flops took them, the sample channels and 60 um around
# each pin buffer
source [file join [file dirname [info script]] spare_keep_outs.tcl]
set keep_outs [spare_keep_outs $block 60.0]

# The gate groups are fixed (FIRM) where they are put, so that the detailed placer legalizes the design around them:
# on run Q8 it moved group 31 into the keep-out of sample store bank 3. A group therefore takes only sites that no
# fixed cell and no spare flop holds. The spare flops stay placed here, and go beside their legalized registers after
# detailed placement (flow/spare_flops_beside.tcl), since on Q8 the legalizer moved spare flop 14 to 33 um from its
# register.
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of {keep_outs x0 y0 x1 y1} {
  foreach keep_out $keep_outs {
    lassign $keep_out left bottom right top
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      return 0
    }
  }
  return 1
}

# rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
proc row_at {rows x y width} {
  if {[dict exists $rows $y]} {
    foreach row [dict get $rows $y] {
      lassign $row x0 x1
      if {$x >= $x0 && $x + $width <= $x1} {
        return $row
      }
    }
  }
  return {}
}

# spare flops back beside their registers, in the nearest row clear of the keep-outs
set row_height [expr {round(3.78 * $dbu)}]
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_flop_?? [$inst getName]]} {
    continue
  }
  set anchor [$block findInst [lindex [[odb::dbStringProperty_find $inst spare] getValue] 1]]
  if {$anchor eq "NULL"} {
    utl::error FLW 945 "Spare gates: the register beside [$inst getName] is gone."
  }
  set tie [$block findInst [$inst getName]_tie]
  set width [expr {[[$inst getMaster] getWidth] + [[$tie getMaster] getWidth]}]
  set box [$anchor getBBox]
  set anchor_y [expr {[$core yMin] + round(double([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  set spot {}
  set shift [expr {round(4.0 * $dbu)}]
  foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
    set y [expr {$anchor_y + $offset * $row_height}]
    foreach x [list [$box xMax] [expr {[$box xMin] - $width}] [expr {[$box xMax] + $shift}] \
        [expr {[$box xMin] - $width - $shift}]] {
      set row [row_at $rows $x $y $width]
      if {$row eq ""} {
        continue
      }
      # on the row's site grid, to the side away from the register
      lassign $row row_left row_right orient site
      if {$x >= [$box xMax]} {
        set x [expr {$row_left + ($x - $row_left + $site - 1) / $site * $site}]
      } else {
        set x [expr {$row_left + ($x - $row_left) / $site * $site}]
      }
      if {$x + $width <= $row_right
          && [clear_of $keep_outs $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
          && [clear_of $taken $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
        set spot [list $x $y $orient]
        break
      }
    }
    if {[llength $spot]} {
      break
    }
  }
  if {![llength $spot]} {
    utl::warn FLW 947 "Spare gates: no clear spot within six rows of [$anchor getName] for [$inst getName]."
    set spot [list [$box xMax] $anchor_y [$anchor getOrient]]
  }
  lassign $spot x y orient
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  foreach cell [list $inst $tie] {
    $cell setOrient $orient
    $cell setLocation $x $y
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr flops
}

# cell area of the global placement in 10 um bins
set bin [expr {round(10.0 * $dbu)}]
array set load {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  incr load($column,$row) [expr {[$box getDX] * [$box getDY] / 1000}]
}

# group places on a 150 um grid, each moved up to 40 um to the least crowded clear spot
# A group takes two rows of about 14 um.
set pitch [expr {round(150.0 * $dbu)}]
set step [expr {round(20.0 * $dbu)}]
set group_width [expr {round(14.0 * $dbu)}]
set group_height [expr {2 * $row_height}]
set columns [expr {[$core dx] / $pitch}]
set grid_rows [expr {[$core dy] / $pitch}]
set grid_left [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set grid_bottom [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set places {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set options {}
    foreach offset_x {-2 -1 0 1 2} {
      foreach offset_y {-2 -1 0 1 2} {
        set x [expr {$grid_left + $column * $pitch + $offset_x * $step - $group_width / 2}]
        set y [expr {$grid_bottom + $grid_row * $pitch + $offset_y * $step}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        # a site of slack on the left, since the cells start on the row's site grid at or before x
        set left [expr {$x - round(0.5 * $dbu)}]
        set clear [expr {[clear_of $keep_outs $left $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
          && [clear_of $taken $left $y [expr {$x + $group_width}] [expr {$y + $group_height}]]}]
        set first [row_at $rows $x $y $group_width]
        set second [row_at $rows $x [expr {$y + $row_height}] $group_width]
        if {!$clear || $first eq "" || $second eq ""} {
          continue
        }
        set crowd 0
        set bin_x [expr {($x + $group_width / 2) / $bin}]
        set bin_y [expr {($y + $row_height) / $bin}]
        for {set i -1} {$i <= 1} {incr i} {
          for {set j -1} {$j <= 1} {incr j} {
            set key [expr {$bin_x + $i}],[expr {$bin_y + $j}]
            if {[info exists load($key)]} {
              incr crowd $load($key)
            }
          }
        }
        lappend options [list $crowd [expr {abs($offset_x) + abs($offset_y)}] $x $y $first $second]
      }
    }
    if {[llength $options]} {
      lappend places [lrange [lindex [lsort -integer -index 0 [lsort -integer -index 1 $options]] 0] 2 end]
    }
  }
}

# the groups: two rows of gates, every input tied low, at most six inputs a tie cell
set layout {
  {sg13g2_nand2_1 nand_0 sg13g2_nand2_1 nand_1 sg13g2_nor2_1 nor_0 sg13g2_nor2_1 nor_1 sg13g2_inv_1 inverter_0
    sg13g2_inv_1 inverter_1 sg13g2_tielo tie_0}
  {sg13g2_a21oi_1 and_or sg13g2_mux2_1 mux sg13g2_buf_2 buffer sg13g2_tielo tie_1 sg13g2_tielo tie_2}
}
set group 0
foreach place $places {
  lassign $place x y first second
  set prefix [format spare_group_%02d $group]
  set gates {}
  set ties {}
  foreach cells $layout row [list $first $second] row_y [list $y [expr {$y + $row_height}]] {
    lassign $row row_left row_right orient site
    set cell_x [expr {$row_left + ($x - $row_left) / $site * $site}]
    foreach {master label} $cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$label]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      odb::dbStringProperty_create $inst spare [list group $group]
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
      if {$master eq "sg13g2_tielo"} {
        lappend ties $inst
      } else {
        lappend gates $inst
      }
    }
  }
  set inputs {}
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  foreach tie $ties index {0 1 2} {
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * 6}] [expr {$index * 6 + 5}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
  }
  incr group
}
utl::info FLW 946 "Spare gates: $group groups of [llength $gates] gates and [llength $ties] tie cells;\
  $flops spare flops moved beside their registers."
