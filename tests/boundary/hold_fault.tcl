# BOUNDARY_ODB=<placed database> openroad -exit -no_init tests/boundary/hold_fault.tcl
# The pin buffer hold of the route stages (flow/hold_pin_buffers.tcl) on the placed database, with deliberate bugs:
# 1. two pin buffers set from fixed to placed, as the antenna repair did on run H1: the hold must set both fixed
#    again and report them, and leave every pin buffer fixed;
# 2. one pin buffer moved by one site: the hold must stop with FLW-0982 (its message names the buffer);
# 3. one pin buffer swapped for another cell at its site: the hold must stop with FLW-0982.
# This script fails if the hold does any less.

proc fail {message} {
  puts "hold_fault: FAIL: $message"
  exit 1
}
if {![info exists ::env(BOUNDARY_ODB)] || $::env(BOUNDARY_ODB) eq ""} {
  fail "BOUNDARY_ODB is not set"
}
set hold [file join [file dirname [file normalize [info script]]] .. .. flow hold_pin_buffers.tcl]
if {[info exists ::env(HOLD_SCRIPT)] && $::env(HOLD_SCRIPT) ne ""} {
  set hold [file normalize $::env(HOLD_SCRIPT)]
}
read_db $::env(BOUNDARY_ODB)
set block [ord::get_db_block]
set buffers [lsort [lmap inst [$block getInsts] {
  expr {[string match pin_buffer_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $buffers] != 158} {
  fail "[llength $buffers] pin buffers in $::env(BOUNDARY_ODB), not 158"
}
foreach name $buffers {
  if {[[$block findInst $name] getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed on the input database"
  }
}

# 1. two buffers placed, not fixed
set first [$block findInst [lindex $buffers 0]]
set last [$block findInst [lindex $buffers end]]
$first setPlacementStatus PLACED
$last setPlacementStatus PLACED
if {[catch {source $hold} message]} {
  fail "the hold stopped on two unfixed buffers at their sites: $message"
}
foreach name $buffers {
  if {[[$block findInst $name] getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed after the hold"
  }
}
puts "hold_fault: two placed buffers, [$first getName] and [$last getName], fixed again"

# 2. one buffer moved by one site
set victim [$block findInst [lindex $buffers 10]]
lassign [$victim getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
$victim setPlacementStatus PLACED
$victim setLocation [expr {$x + $step}] $y
$victim setPlacementStatus FIRM
if {![catch {source $hold} message]} {
  fail "the hold passed a buffer moved by one site ([$victim getName])"
}
if {![string match *FLW-0982* $message]} {
  fail "the hold stopped, but not on a moved buffer: $message"
}
puts "hold_fault: [$victim getName] moved by one site stopped the hold ($message)"
$victim setPlacementStatus PLACED
$victim setLocation $x $y
$victim setPlacementStatus FIRM

# 3. one buffer swapped for another cell at its site
set victim [$block findInst [lindex $buffers 20]]
set other [expr {[[$victim getMaster] getName] eq "sg13g2_buf_4" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
if {![$victim swapMaster [[ord::get_db] findMaster $other]]} {
  fail "cannot swap [$victim getName] for $other"
}
if {![catch {source $hold} message]} {
  fail "the hold passed a buffer swapped for $other ([$victim getName])"
}
if {![string match *FLW-0982* $message]} {
  fail "the hold stopped, but not on a changed cell: $message"
}
puts "hold_fault: [$victim getName] swapped for $other stopped the hold ($message)"
puts "hold_fault: PASS"
