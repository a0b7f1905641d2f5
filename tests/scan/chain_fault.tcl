# SCAN_ODB=<placed database> SCAN_FAULT_DIR=<folder> openroad -exit -no_init tests/scan/chain_fault.tcl
# Deliberate test bugs, all in one copy of the placed database: a reset synchronizer stage made a scan flop and put
# at the head of chain 0, the first clk_fe flop moved from chain 8 into chain 0 behind it, chain 3 cut at its middle
# and the ports of chain 8 removed. The chain trace must fail on that database and name each fault; this script
# fails if it does not.

proc fail {message} {
  puts "chain_fault: FAIL: $message"
  exit 1
}
foreach name {SCAN_ODB SCAN_FAULT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set check [file normalize [file join [file dirname [file normalize [info script]]] .. .. scripts scan_shift.py]]
set folder [file normalize $::env(SCAN_FAULT_DIR)]
file mkdir $folder

proc trace {database log} {
  global check folder
  set status [catch {exec python3 $check --trace-only --build [file join $folder trace] $database 2>@1} output]
  set stream [open [file join $folder $log] w]
  puts $stream $output
  close $stream
  return [list $status $output]
}

# the check on a database that is not there
set missing [file join $folder missing.odb]
file delete $missing
lassign [trace $missing missing.log] status output
if {$status == 0 || ![string match "*FAIL $missing is missing*" $output]} {
  fail "the chain trace did not fail on the missing $missing"
}
puts "chain_fault: the chain trace fails on a missing database"

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# the scan flop whose SCD the net reaches, through the buffers of its fanout tree
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return "NULL"
}

proc chain_head {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no scan_in\[$chain\] in $::env(SCAN_ODB)"
  }
  set inst [scan_load [$port getNet]]
  if {$inst eq "NULL"} {
    fail "scan_in\[$chain\] reaches no scan flop"
  }
  return $inst
}

proc chain_next {inst} {
  return [scan_load [[$inst findITerm Q] getNet]]
}

# the flop goes in front of the target, on the target's scan input net
proc insert_before {inst target} {
  set net [[$target findITerm SCD] getNet]
  [$target findITerm SCD] disconnect
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $net
  [$target findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# a reset synchronizer stage, rebuilt under its own name as the scan flop of the same function
set stage "NULL"
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[string match *u_core_reset_sync*stage* $name] && [$inst findITerm CLK] ne "NULL"} {
    set stage $inst
    break
  }
}
if {$stage eq "NULL"} {
  fail "no flop of u_core_reset_sync in $::env(SCAN_ODB)"
}
set stage_name [$stage getName]
set master [[ord::get_db] findMaster [regsub {^sg13g2_df} [[$stage getMaster] getName] sg13g2_sdf]]
if {$master eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
  fail "no scan flop for $stage_name ([[$stage getMaster] getName])"
}
set pins {}
foreach iterm [$stage getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
lassign [$stage getLocation] x y
$stage setDoNotTouch 0
odb::dbInst_destroy $stage
set stage [odb::dbInst_create $block $master $stage_name]
foreach {pin net} $pins {
  if {[$stage findITerm $pin] eq "NULL"} {
    fail "[$master getName] has no pin $pin"
  }
  [$stage findITerm $pin] connect $net
}
[$stage findITerm SCE] connect [$block findNet scan_en]
$stage setLocation $x $y
$stage setPlacementStatus PLACED
set head [chain_head 0]
insert_before $stage $head
puts "chain_fault: reset synchronizer stage $stage_name made [$master getName] and put in chain 0 before [$head getName]"

# the first clk_fe flop, out of chain 8 and into chain 0
set moved [chain_head 8]
set follower [chain_next $moved]
if {$follower eq "NULL"} {
  fail "chain 8 ends after its first flop [$moved getName]"
}
set net [[$moved findITerm SCD] getNet]
[$follower findITerm SCD] disconnect
[$follower findITerm SCD] connect $net
insert_before $moved $head
set moved_name [$moved getName]
puts "chain_fault: $moved_name moved from chain 8 into chain 0 after $stage_name"

# chain 3 cut in the middle
set flops [list [chain_head 3]]
while {[set inst [chain_next [lindex $flops end]]] ne "NULL"} {
  if {[llength $flops] > 4000} {
    fail "chain 3 does not end"
  }
  lappend flops $inst
}
set cut [expr {[llength $flops] / 2}]
set before [lindex $flops [expr {$cut - 1}]]
[[lindex $flops $cut] findITerm SCD] disconnect
set before_name [$before getName]
puts "chain_fault: chain 3 of [llength $flops] flops cut after flop $cut, $before_name"

# the ports of chain 8
foreach name {scan_in[8] scan_out[8]} {
  odb::dbBTerm_destroy [$block findBTerm $name]
}
puts "chain_fault: scan_in\[8\] and scan_out\[8\] removed"

set bad [file join $folder chain_fault.odb]
write_db $bad

# the check on the bad database
# Names are compared without Verilog's escapes, since the trace reads them from the written netlist.
proc plain {text} {
  return [string map {\\ ""} $text]
}
lassign [trace $bad chain_fault.log] status output
set lines [split [plain $output] \n]
set named {}
set shown {}
foreach {fault start parts} [list \
    count "FAIL chain count: 8 scan_in ports, 9 chains" {} \
    stage "FAIL trace chain 0: " [list "holds reset synchronizer stage [plain $stage_name]"] \
    clock "FAIL trace chain 0: " [list "not on clk_core, such as [plain $moved_name] on clk_fe"] \
    length "FAIL trace chain 0: " [list "flops where the specification has "] \
    cut "FAIL trace chain 3: " [list "ends after [plain $before_name], whose output reaches no scan input"] \
    stages "FAIL reset synchronizer stages found by their clear: " [list "1 of them in a chain ([plain $stage_name])"]] {
  foreach line $lines {
    if {[string first $start $line] != 0} {
      continue
    }
    set found 1
    foreach part $parts {
      if {[string first $part $line] < 0} {
        set found 0
      }
    }
    if {$found} {
      if {$line ni $shown} {
        puts "  $line"
        lappend shown $line
      }
      lappend named $fault
      break
    }
  }
}
puts "chain trace on the bad database: [lsearch -inline -glob $lines {* passed, * failed}]"
if {$status == 0} {
  fail "the chain trace passed the bad database"
}
foreach fault {count stage clock length cut stages} {
  if {$fault ni $named} {
    fail "the chain trace failed, but did not name the fault '$fault' (log [file join $folder chain_fault.log])"
  }
}
puts "chain_fault: PASS (the chain trace fails the bad database and names each fault)"
