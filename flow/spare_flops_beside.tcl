# After detailed placement, each spare flop and its tie cell go back beside their register, whose legal place is
# known only now: the legalizer moved registers by up to 15 um from their global places (run G1, where a spare flop
# fixed at its register's global place ended 31.9 um from it). Every other placed cell is locked around one
# detailed placement, so that only the spare flops and their ties move, to the nearest free sites; then the spares
# are fixed (FIRM) there and the rest placed again.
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
    lassign [$anchor getLocation] x y
    set x [expr {$x + [[$anchor getMaster] getWidth]}]
    foreach cell [list $inst $tie] {
      $cell setPlacementStatus PLACED
      $cell setOrient [$anchor getOrient]
      $cell setLocation $x $y
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    incr flops
  }
  # The keep-outs that the spare flops were chosen clear of (flow/spare_flops.tcl), the sample channels and 30 um
  # around each pin buffer become placement blockages for this one placement, so that a flop whose register lies
  # near an SRAM does not take a free site in its keep-out (CI at b8550a2: spare flop 8 beside sample bank 2).
  set boxes [spare_keep_outs $block 30.0]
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
    the farthest %.1f um from its register (centre to centre); %d cells locked around it." $flops $farthest \
    [llength $locked]]
}
spare_flops_beside
