# After detailed placement, each spare flop and its tie cell go back beside their register, whose legal place is
# known only now: the legalizer moved registers by up to 15 um from their global places (run G1, where a spare flop
# fixed at its register's global place ended 31.9 um from it). Every other placed cell is locked around one
# detailed placement, so that only the spare flops and their ties move, to the nearest free sites; then the spares
# are fixed (FIRM) there and the rest placed again.
#
# Hooks are sourced inside a procedure, so everything here is in a procedure of its own.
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
  detailed_placement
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
