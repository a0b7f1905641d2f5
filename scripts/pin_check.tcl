# usage: CHECK_ODB=.../6_final.odb openroad -exit -no_init scripts/pin_check.tcl
# Compares a layout's outline and signal pins (layer, shapes, edge and order along it) with the committed start of
# release 2.1. Sign-off's frozen check cannot take that start, because it reads no start without cells.
if {![info exists ::env(CHECK_ODB)]} {
  puts "pin_check: set CHECK_ODB to the database"
  exit 2
}
set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : "signoff/sagebrush_red_pins.def"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# the start, in a database of its own
set start_db [odb::dbDatabase_create]
odb::read_lef $start_db $flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
odb::read_lef $start_db $flow_home/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
odb::read_def [$start_db getTech] $start_def
set start [[$start_db getChip] getBlock]

read_db $::env(CHECK_ODB)
set layout [ord::get_db_block]

proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# outline, shapes and edge order of a block, as lists of text rows
proc describe {block} {
  set die [$block getDieArea]
  set rows [list "die [corners $die]" "core [corners [$block getCoreArea]]"]
  set edges [dict create left {} right {} bottom {} top {}]
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { lappend shapes "[[$box getTechLayer] getName] [corners $box]" }
    }
    if {![llength $shapes]} {
      lappend rows "pin [$port getName] unplaced"
      continue
    }
    foreach shape [lsort $shapes] { lappend rows "pin [$port getName] $shape" }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [dict create left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
      bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict lappend edges $edge [list [$port getName] [expr {$edge in {left right} ? $y : $x}]]
  }
  dict for {edge pins} $edges {
    lappend rows "order $edge [join [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]]"
  }
  return $rows
}

set before [describe $start]
set after [describe $layout]
set differences 0
foreach row $before {
  if {$row ni $after} { puts "pin_check: start has      $row"; incr differences }
}
foreach row $after {
  if {$row ni $before} { puts "pin_check: layout has     $row"; incr differences }
}
set pins [llength [lsearch -all -glob $before "pin *"]]
if {!$pins} {
  puts "pin_check: FAIL, $start_def holds no signal pin"
  exit 1
}
if {$differences} {
  puts "pin_check: FAIL, $differences rows differ from $start_def"
  exit 1
}
puts "pin_check: PASS, outline and $pins pin shapes equal to $start_def, order on every edge kept"
