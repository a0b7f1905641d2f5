# SPARES_ODB=<placed database> SPARES_FAULT_DIR=<folder> openroad -exit -no_init tests/spares/untie_fault.tcl
# Deliberate test bug: one input of one spare gate is taken off its tie cell. The spare listing must fail on that
# database and name the pin; this script fails if it does not.

proc fail {message} {
  puts "untie_fault: FAIL: $message"
  exit 1
}
foreach name {SPARES_ODB SPARES_FAULT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]

# the first input of the first spare gate that has one
set victim ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![string match spare_group_* $name] || [string match *_tie_* $name]} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set victim $iterm
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  fail "no tied spare gate in $::env(SPARES_ODB)"
}
set inst [$victim getInst]
set net [$victim getNet]
set pin "[$inst getName]/[[$victim getMTerm] getName]"
$inst setDoNotTouch 0
$net setDoNotTouch 0
$victim disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "untie_fault: $pin taken off [$net getName]"
file mkdir $::env(SPARES_FAULT_DIR)
set bad [file join $::env(SPARES_FAULT_DIR) untie_fault.odb]
write_db $bad

# the listing on the bad database
set script [file join [file dirname [file normalize [info script]]] .. .. scripts list_spares.tcl]
set ::env(SPARES_ODB) $bad
set status [catch {exec openroad -exit -no_init -threads 4 $script 2>@1} output]
set stream [open [file join $::env(SPARES_FAULT_DIR) list_spares.log] w]
puts $stream $output
close $stream
set line ""
set verdict ""
foreach text [split $output \n] {
  if {[string first "$pin unconnected" $text] >= 0} {
    set line $text
  }
  if {[string match "spare check: *" $text]} {
    set verdict $text
  }
}
puts "list_spares on the bad database: $verdict"
puts "  $line"
if {$status == 0} {
  fail "list_spares passed with $pin untied"
}
if {$line eq "" || ![string match "spare check: * failed" $verdict]} {
  fail "list_spares failed, but did not name $pin as unconnected"
}
puts "untie_fault: PASS (list_spares fails the bad database and names $pin)"
