# CHECK_DIR=<views> [CHECK_MODES="func func_133mhz shift"] [CHECK_CORNERS="slow typ fast"] sta -no_init -exit scripts/handoff/check_netlist.tcl
# The hand-off netlist, each corner's SPEF and each mode's constraints, read by OpenSTA alone, one session a mode
# and corner.

set block_name sagebrush_red

set check_name check_netlist
source [file join [file dirname [info script]] check_common.tcl]

if {[setting CHECK_MODE ""] eq ""} {
  set failed 0
  set rows {}
  foreach mode [setting CHECK_MODES "func func_133mhz shift"] {
    foreach corner [setting CHECK_CORNERS "slow typ fast"] {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set status [catch {exec sta -no_init -exit [info script] 2>@1} output]
      set row [lsearch -inline -regexp [split $output \n] {^RESULT }]
      foreach line [split $output \n] {
        if {[regexp {^Warning} $line]} {
          puts "check_netlist: $mode $corner: $line"
          set failed 1
        } elseif {[regexp {^(check_netlist|Error)} $line]} {
          puts $line
        }
      }
      if {$status != 0 || $row eq ""} {
        puts "check_netlist: $mode $corner could not be checked"
        set failed 1
        continue
      }
      lappend rows [lrange $row 1 end]
    }
  }
  unset -nocomplain ::env(CHECK_MODE) ::env(CHECK_CORNER)
  puts [format "\n%-6s %-6s %9s %12s %13s %10s %9s" mode corner endpoints unconstrained setup_check_items setup_ns hold_ns]
  foreach row $rows {
    lassign $row mode corner endpoints unconstrained items setup hold
    puts [format "%-6s %-6s %9d %12d %13d %10.3f %9.3f" $mode $corner $endpoints $unconstrained $items $setup $hold]
    if {$unconstrained > 0 || $items > 0} {
      set failed 1
    }
  }
  if {$failed} {
    puts "check_netlist: FAIL"
    exit 1
  }
  puts "check_netlist: PASS"
  exit 0
}

# one mode at one corner
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist $views/$block_name.v
set spef $views/$block_name.$corner.spef
set sdc $views/$block_name.$mode.sdc
foreach path [list $netlist $spef $sdc] {
  if {![file readable $path]} {
    fail "$mode $corner: cannot read $path"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
set channel [open $netlist]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
close $channel
foreach sram $srams {
  read_liberty $sram_dir/${sram}_$sram_corner($corner).lib
}
read_verilog $netlist
if {![link_design $block_name]} {
  fail "$mode $corner: $block_name does not link"
}

read_spef $spef
set fault [annotation_fault $spef]
if {$fault ne ""} {
  fail "$mode $corner: $fault"
}

if {[catch {read_sdc $sdc} message]} {
  fail "$mode $corner: $message"
}

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set items 0
set unconstrained 0
foreach line [split [string trim $setup_report] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  puts "check_netlist: $mode $corner: check_setup: [string trim $line]"
  incr items
  regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> unconstrained
}
set endpoints [llength [sta::endpoints]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "RESULT $mode $corner $endpoints $unconstrained $items $setup $hold"
