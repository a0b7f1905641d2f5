# After detailed placement, each spare flop and its tie cell go back beside their register, whose legal place is
# known only now: the legalizer moved registers by up to 15 um from their global places (run G1, where a spare flop
# fixed at its register's global place ended 31.9 um from it). Every other placed cell is locked around one
# detailed placement, so that only the spare flops and their ties move; then the spares are fixed (FIRM) there and
# the rest placed again. The free site is searched here, nearest to the register's centre, since the detailed placer
# takes the site nearest to where a cell was put, not to its register: on run M5 it moved spare flop 16 from the
# register's right 27 um further right, to 41.3 um from the register, past a free gap in the same row at 20 um.
#
# Hooks are sourced inside a procedure, so everything here is in a procedure of its own.
source [file join [file dirname [info script]] spare_keep_outs.tcl]
proc spare_flops_beside {} {
  set block [ord::get_db_block]
  set spares {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_flop_[0-9]+(_tie)?$} [$inst getName]]} {
      lappend spares $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set flops 0
  set pairs {}
  foreach inst $spares {
    if {[string match *_tie [$inst getName]]} {
      continue
    }
    set property [odb::dbStringProperty_find $inst spare]
    set anchor [expr {$property eq "NULL" ? "NULL" : [$block findInst [lindex [$property getValue] 1]]}]
    if {$anchor eq "NULL"} {
      utl::error FLW 949 "Spare flops beside: no register recorded or found for [$inst getName]."
    }
    set tie [$block findInst [$inst getName]_tie]
    if {$tie eq "NULL"} {
      utl::error FLW 950 "Spare flops beside: [$inst getName] has no tie cell."
    }
    lappend pairs [list $inst $tie $anchor]
    incr flops
  }
  # The keep-outs that the spare flops were chosen clear of (flow/spare_flops.tcl), the sample channels and 30 um
  # around each pin buffer become placement blockages for this one placement, so that a flop whose register lies
  # near an SRAM does not take a free site in its keep-out (CI at b8550a2: spare flop 8 beside sample bank 2).
  set boxes [spare_keep_outs $block 30.0]
  set forced [spare_flops_to_gaps $block $pairs $spares $boxes 25.0 40.0]
  # the cells under a flop put beside its register make room for it in this placement
  set freed 0
  foreach box $forced {
    lassign $box x0 y0 x1 y1
    foreach inst $locked {
      set b [$inst getBBox]
      if {[$inst getPlacementStatus] eq "LOCKED" && [$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1
          && [$b yMax] > $y0} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
  }
  set die [$block getDieArea]
  set blockages {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, [$die xMin])}]
    set y0 [expr {max($y0, [$die yMin])}]
    set x1 [expr {min($x1, [$die xMax])}]
    set y1 [expr {min($y1, [$die yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set farthest 0.0
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match *_tie [$inst getName]]} {
      set anchor [$block findInst [lindex [[odb::dbStringProperty_find $inst spare] getValue] 1]]
      set a [$anchor getBBox]
      set b [$inst getBBox]
      set distance [expr {hypot(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0,
        ([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0) / [$block getDbUnitsPerMicron]}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  utl::info FLW 951 [format "Spare flops beside: %d spare flops and their ties placed beside their registers and fixed,\
    the farthest %.1f um from its register (centre to centre); %d cells locked around it, %d of them freed under\
    the flops fixed beside their registers." $flops $farthest [llength $locked] $freed]
}
# Each spare flop goes to the free run of sites nearest to its register's centre in the rows within flop_um of it,
# clear of the keep-outs and of the spares already put, and then its tie cell to the free site nearest to the flop
# within tie_um. A flop with no such run goes beside its register, on the right or else the left, fixed there, and
# its box is returned, so that the cells under it move aside in the detailed placement that follows (on run M7's
# placement the nearest free run for spare flop 28 lay 30.4 um from its register, past CI's reach of 30 um).
# Occupancy is read from every other placed cell.
proc spare_flops_to_gaps {block pairs spares keep_outs flop_um tie_um} {
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set base_y [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
  set rows_at [dict create]
  foreach row $rows {
    dict lappend rows_at [expr {([[$row getBBox] yMin] - $base_y) / $row_height}] $row
  }
  set skip [dict create]
  foreach inst $spares {
    dict set skip $inst 1
  }
  set taken [dict create]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $base_y) / $row_height))}]
    set last [expr {int(ceil(double([$box yMax] - $base_y) / $row_height)) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
      dict lappend taken $k [list [$box xMin] [$box xMax]]
      if {[$inst getPlacementStatus] in {FIXED FIRM COVER}} {
        dict lappend fixed $k [list [$box xMin] [$box xMax]]
      }
    }
  }
  set grid [list $rows_at $base_y $row_height $keep_outs]
  set moved 0
  set forced {}
  foreach pair $pairs {
    lassign $pair flop tie anchor
    set a [$anchor getBBox]
    set width [[$flop getMaster] getWidth]
    set place [spare_nearest_gap $grid taken $width [expr {([$a xMin] + [$a xMax]) / 2}] \
      [expr {([$a yMin] + [$a yMax]) / 2}] [expr {round($flop_um * $dbu)}]]
    if {$place eq {}} {
      set place [spare_nearest_site $grid $fixed $width [expr {([$a xMin] + [$a xMax]) / 2}] \
        [expr {([$a yMin] + [$a yMax]) / 2}] [expr {round($flop_um * $dbu)}]]
      if {$place eq {}} {
        utl::error FLW 993 "Spare flops beside: no site within $flop_um um of [$anchor getName] clear of the keep-outs\
          and of fixed cells."
      }
      lassign $place x y orient
      set k [expr {($y - $base_y) / $row_height}]
      dict lappend taken $k [list $x [expr {$x + $width}]]
      lappend forced [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
    }
    lassign $place x y orient
    set k [expr {($y - $base_y) / $row_height}]
    dict lappend fixed $k [list $x [expr {$x + $width}]]
    $flop setPlacementStatus PLACED
    $flop setOrient $orient
    $flop setLocation $x $y
    if {[llength $forced] > 0 && [lindex $forced end 0] == $x && [lindex $forced end 1] == $y} {
      $flop setPlacementStatus FIRM
    }
    set f [$flop getBBox]
    set place [spare_nearest_gap $grid taken [[$tie getMaster] getWidth] [expr {([$f xMin] + [$f xMax]) / 2}] \
      [expr {([$f yMin] + [$f yMax]) / 2}] [expr {round($tie_um * $dbu)}]]
    if {$place eq {}} {
      lassign [$flop getLocation] x y
      set x [expr {$x + [[$flop getMaster] getWidth]}]
    } else {
      lassign $place x y orient
    }
    $tie setPlacementStatus PLACED
    $tie setOrient $orient
    $tie setLocation $x $y
    set k [expr {($y - $base_y) / $row_height}]
    dict lappend fixed $k [list $x [expr {$x + [[$tie getMaster] getWidth]}]]
    incr moved
  }
  utl::info FLW 992 [format "Spare flops beside: %d of %d spare flops in the free sites nearest their registers\
    (within %.0f um), %d fixed beside their registers for the cells under them to move." \
    [expr {$moved - [llength $forced]}] [llength $pairs] $flop_um [llength $forced]]
  return $forced
}

# The free run of width sites in the rows within reach of (centre_x, centre_y), nearest to it by the cell's centre,
# clear of the keep-outs: {x y orient}, recorded as taken, or {} when there is none.
proc spare_nearest_gap {grid taken_name width centre_x centre_y reach} {
  upvar 1 $taken_name taken
  lassign $grid rows_at base_y row_height keep_outs
  set best {}
  set best_distance [expr {double($reach)}]
  set k_low [expr {int(floor(double($centre_y - $reach - $base_y) / $row_height))}]
  set k_high [expr {int(ceil(double($centre_y + $reach - $base_y) / $row_height))}]
  for {set k $k_low} {$k <= $k_high} {incr k} {
    if {![dict exists $rows_at $k]} {
      continue
    }
    set used [lsort -integer -index 0 [expr {[dict exists $taken $k] ? [dict get $taken $k] : {}}]]
    foreach row [dict get $rows_at $k] {
      set r [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set y [$r yMin]
      set dy [expr {$y + $row_height / 2.0 - $centre_y}]
      set gaps {}
      set x [$r xMin]
      foreach interval $used {
        lassign $interval x0 x1
        if {$x0 > $x} {
          lappend gaps [list $x [expr {min($x0, [$r xMax])}]]
        }
        set x [expr {max($x, $x1)}]
      }
      if {$x < [$r xMax]} {
        lappend gaps [list $x [$r xMax]]
      }
      foreach gap $gaps {
        lassign $gap g0 g1
        set low [expr {[$r xMin] + int(ceil(double($g0 - [$r xMin]) / $site_width)) * $site_width}]
        set high [expr {[$r xMin] + int(floor(double($g1 - $width - [$r xMin]) / $site_width)) * $site_width}]
        if {$high < $low} {
          continue
        }
        set ideal [expr {$centre_x - $width / 2}]
        set x [expr {[$r xMin] + round(double($ideal - [$r xMin]) / $site_width) * $site_width}]
        set x [expr {min(max($x, $low), $high)}]
        set distance [expr {hypot($x + $width / 2.0 - $centre_x, $dy)}]
        if {$distance >= $best_distance} {
          continue
        }
        set clear 1
        foreach box $keep_outs {
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $k $x $y [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best k x y orient
  dict lappend taken $k [list $x [expr {$x + $width}]]
  return [list $x $y $orient]
}

# The site for a cell of width nearest to (centre_x, centre_y) by the cell's centre, in the rows within reach,
# clear of the keep-outs and of the fixed cells (whatever else lies there moves aside): {x y orient}, or {}.
proc spare_nearest_site {grid fixed width centre_x centre_y reach} {
  lassign $grid rows_at base_y row_height keep_outs
  set best {}
  set best_distance [expr {double($reach)}]
  set k_low [expr {int(floor(double($centre_y - $reach - $base_y) / $row_height))}]
  set k_high [expr {int(ceil(double($centre_y + $reach - $base_y) / $row_height))}]
  for {set k $k_low} {$k <= $k_high} {incr k} {
    if {![dict exists $rows_at $k]} {
      continue
    }
    set blocked [expr {[dict exists $fixed $k] ? [dict get $fixed $k] : {}}]
    foreach row [dict get $rows_at $k] {
      set r [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set y [$r yMin]
      set dy [expr {$y + $row_height / 2.0 - $centre_y}]
      set first [expr {int(ceil(double($centre_x - $reach - $width / 2 - [$r xMin]) / $site_width))}]
      set last [expr {int(floor(double($centre_x + $reach - $width / 2 - [$r xMin]) / $site_width))}]
      for {set i [expr {max($first, 0)}]} {$i <= $last} {incr i} {
        set x [expr {[$r xMin] + $i * $site_width}]
        if {$x + $width > [$r xMax]} {
          break
        }
        set distance [expr {hypot($x + $width / 2.0 - $centre_x, $dy)}]
        if {$distance >= $best_distance} {
          continue
        }
        set clear 1
        foreach interval $blocked {
          lassign $interval x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            set clear 0
            break
          }
        }
        foreach box $keep_outs {
          if {!$clear} {
            break
          }
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0} {
            set clear 0
          }
        }
        if {$clear} {
          set best [list $x $y [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

spare_flops_beside
