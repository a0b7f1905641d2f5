# BOUNDARY_ODB=<placed database> BOUNDARY_FAULT_DIR=<folder> openroad -exit -no_init tests/boundary/axis_fault.tcl
# Deliberate test bug: one pin buffer is moved so that its pin lies within 50 um of its port's pin in a straight line
# but more than 50 um along the axes. The boundary check must fail on that database and name the port as over the
# limit along the axes; this script fails if it does not.

proc fail {message} {
  puts "axis_fault: FAIL: $message"
  exit 1
}
foreach name {BOUNDARY_ODB BOUNDARY_FAULT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
read_db $::env(BOUNDARY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the first south-edge input port (a sample port) whose first cell is its pin buffer
set victim ""
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {![string match sample_data* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 1 && [string match pin_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
    set victim $bterm
    break
  }
}
if {$victim eq ""} {
  fail "no sample port with a pin buffer in $::env(BOUNDARY_ODB)"
}
set iterm [lindex [[$victim getNet] getITerms] 0]
set inst [$iterm getInst]
lassign [center [$victim getBBox]] port_x port_y
lassign [center [$iterm getBBox]] pin_x pin_y
lassign [$inst getLocation] x y

# 35 um north and 35 um east of the port's pin, on the rows' grid: one row pitch (3.78 um) at a time north, then
# east by whole sites until the pin lies 49 um from the port's in a straight line
set row_pitch [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set rows_up [expr {int(round((35.0 * $dbu - ($pin_y - $port_y)) / $row_pitch))}]
set new_y [expr {$y + 2 * $row_pitch * ($rows_up / 2)}]
set dy [expr {$pin_y + ($new_y - $y) - $port_y}]
set dx_target [expr {sqrt((49.0 * $dbu) ** 2 - $dy ** 2)}]
set shift [expr {int(floor(($port_x + $dx_target - $pin_x) / $site)) * $site}]
set new_x [expr {$x + $shift}]
$inst setPlacementStatus PLACED
$inst setLocation $new_x $new_y
$inst setPlacementStatus FIRM
lassign [center [$iterm getBBox]] pin_x pin_y
set straight [expr {hypot($pin_x - $port_x, $pin_y - $port_y) / $dbu}]
set axes [expr {(abs($pin_x - $port_x) + abs($pin_y - $port_y)) / $dbu}]
if {$straight > 50.0 || $axes <= 50.0} {
  fail [format "the moved buffer lies %.1f um away in a straight line and %.1f um along the axes, not within and past 50" \
    $straight $axes]
}
set port [$victim getName]
puts [format "axis_fault: %s's buffer %s moved to %.1f um in a straight line, %.1f um along the axes" $port \
  [$inst getName] $straight $axes]
file mkdir $::env(BOUNDARY_FAULT_DIR)
set bad [file join $::env(BOUNDARY_FAULT_DIR) axis_fault.odb]
write_db $bad

# the check on the bad database
# BOUNDARY_CHECK_SCRIPT may name another version of the check, to see this test fail on one that measures a
# straight line
set script [file join [file dirname [file normalize [info script]]] .. .. scripts check_boundary.tcl]
if {[info exists ::env(BOUNDARY_CHECK_SCRIPT)] && $::env(BOUNDARY_CHECK_SCRIPT) ne ""} {
  set script [file normalize $::env(BOUNDARY_CHECK_SCRIPT)]
}
set ::env(BOUNDARY_ODB) $bad
set ::env(BOUNDARY_STAGE) placed
set status [catch {exec openroad -exit -no_init -threads 4 $script 2>@1} output]
set stream [open [file join $::env(BOUNDARY_FAULT_DIR) check_boundary.log] w]
puts $stream $output
close $stream
set line ""
set verdict ""
foreach text [split $output \n] {
  if {[string first "$port " $text] == 0} {
    set line $text
  }
  if {[string match "check_boundary: *" $text]} {
    set verdict [string range $text 0 119]
  }
}
puts "check_boundary on the bad database: $verdict"
puts "  $line"
if {$status == 0} {
  fail [format "check_boundary passed a buffer %.1f um from its pin along the axes" $axes]
}
if {![string match "*check_boundary: FAIL:*" $output] || ![string match "*over 50 um along the axes*" $line]} {
  fail "check_boundary failed, but not on $port's distance along the axes"
}
puts "axis_fault: PASS (check_boundary fails the bad database and names $port)"
