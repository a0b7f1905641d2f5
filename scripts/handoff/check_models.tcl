# CHECK_DIR=<views> [CHECK_CORNERS="slow typ fast"] [CHECK_TOLERANCE_NS=0.020] sta -no_init -exit scripts/handoff/check_models.tcl
# Each corner and side (the flat netlist on its SPEF, the model in a wrapper) is timed in a session of its own,
# under the same constraints, and the port slacks of the two must agree. On the model's side the derates reach only
# its delay arcs, as at the chip.

set project [file normalize [file join [file dirname [info script]] ../..]]
set block_name sagebrush_red

set check_name check_models
source [file join [file dirname [info script]] check_common.tcl]
set tolerance [setting CHECK_TOLERANCE_NS 0.020]

# ports with a clock in the interface's table
if {[catch {exec python3 $project/scripts/handoff/port_table.py $project/doc} table]} {
  fail "cannot read the port table: $table"
}
set clocked {}
foreach line [split $table \n] {
  lassign $line name direction clock edge
  if {$clock ne "-"} {
    lappend clocked [list $name $direction $clock]
  }
}
if {[llength $clocked] == 0} {
  fail "the port table names no clocked port"
}

if {[setting CHECK_SIDE ""] eq ""} {
  set failed 0
  foreach corner [setting CHECK_CORNERS "slow typ fast"] {
    if {![info exists cell_corner($corner)]} {
      fail "no corner $corner (slow, typ or fast)"
    }
    set timed 1
    foreach side {flat model} {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_SIDE) $side
      set status [catch {exec sta -no_init -exit [info script] 2>@1} output]
      set figures($side) [dict create]
      foreach line [split $output \n] {
        if {[regexp {^PORT (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
          dict set figures($side) $name [list $setup $hold]
        } elseif {[regexp {^(check_models|Error|\[ERROR)} $line]} {
          puts $line
        }
      }
      if {$status != 0 || [dict size $figures($side)] == 0} {
        puts "check_models: $corner: the $side side could not be timed"
        set failed 1
        set timed 0
      }
    }
    unset ::env(CHECK_SIDE) ::env(CHECK_CORNER)
    if {!$timed} {
      continue
    }

    # worst difference a port group
    puts [format "\n%s corner, slack with both ports' delays at 0 ns (ns); difference model minus flat" $corner]
    puts [format "%-8s %5s %10s %10s %8s %10s %10s %8s  %s" group ports setup_flat setup_model diff hold_flat \
      hold_model diff worst_port]
    array unset group
    foreach port $clocked {
      lassign $port name direction clock
      regexp {^([a-z]+)_} $name -> stream
      set key "$stream [expr {$direction eq "input" ? "in" : "out"}]"
      foreach side {flat model} {
        if {![dict exists $figures($side) $name]} {
          puts "check_models: $corner: $name has no timed path on the $side side"
          set failed 1
          continue
        }
      }
      if {![dict exists $figures(flat) $name] || ![dict exists $figures(model) $name]} {
        continue
      }
      lassign [dict get $figures(flat) $name] flat_setup flat_hold
      lassign [dict get $figures(model) $name] model_setup model_hold
      set setup_diff [expr {$model_setup - $flat_setup}]
      set hold_diff [expr {$model_hold - $flat_hold}]
      set worst [expr {max(abs($setup_diff), abs($hold_diff))}]
      if {$worst > $tolerance} {
        puts [format "check_models: %s: %s differs by %.3f ns (setup %.3f against %.3f, hold %.3f against %.3f)" \
          $corner $name $worst $model_setup $flat_setup $model_hold $flat_hold]
        set failed 1
      }
      if {![info exists group($key)] || $worst > [lindex $group($key) 0]} {
        set count [expr {[info exists group($key)] ? [lindex $group($key) end] : 0}]
        set group($key) [list $worst $name $flat_setup $model_setup $setup_diff $flat_hold $model_hold $hold_diff $count]
      }
      lset group($key) end [expr {[lindex $group($key) end] + 1}]
    }
    foreach key [lsort [array names group]] {
      lassign $group($key) worst name flat_setup model_setup setup_diff flat_hold model_hold hold_diff count
      puts [format "%-8s %5d %10.3f %10.3f %+8.3f %10.3f %10.3f %+8.3f  %s" $key $count $flat_setup $model_setup \
        $setup_diff $flat_hold $model_hold $hold_diff $name]
    }
  }
  if {$failed} {
    puts "check_models: FAIL"
    exit 1
  }
  puts [format "check_models: PASS, every clocked port within %.3f ns" $tolerance]
  exit 0
}

# one side at one corner
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
if {$side eq "flat"} {
  set netlist $views/$block_name.v
  set spef $views/$block_name.$corner.spef
  foreach path [list $netlist $spef] {
    if {![file readable $path]} {
      fail "$corner: cannot read $path"
    }
  }
  set channel [open $netlist]
  set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
  close $channel
  foreach sram $srams {
    read_liberty $sram_dir/${sram}_$sram_corner($corner).lib
  }
  read_verilog $netlist
  link_design $block_name
  read_spef $spef
  set fault [annotation_fault $spef]
  if {$fault ne ""} {
    fail "$corner: $fault"
  }
} else {
  set model $views/$block_name.$corner.lib
  if {![file readable $model]} {
    fail "$corner: cannot read $model"
  }
  read_liberty $model
  set cell [lindex [get_lib_cells -quiet */$block_name] 0]
  if {$cell eq ""} {
    fail "$corner: [file tail $model] has no cell $block_name"
  }

  # wrapper with the block's ports
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      regexp {\[(\d+):(\d+)\]} [$port bus_name] -> from to
      lappend declarations "  $direction \[$from:$to\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set channel [file tempfile wrapper .v]
  puts $channel "module ${block_name}_wrapper ([join [lmap line $connections {regsub {^\s+\.(\w+)\(.*} $line {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $block_name u_block (\n[join $connections ",\n"]\n  );"
  puts $channel endmodule
  close $channel
  read_verilog $wrapper
  file delete $wrapper
  link_design ${block_name}_wrapper
}

# The same constraints on both sides: the functional mode's clocks, case analysis, drivers, loads and derates, and
# every clocked port at 0 ns from its clock, with no uncertainty.
set sdc $views/$block_name.func.sdc
if {![file readable $sdc]} {
  fail "$corner: cannot read $sdc"
}
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -regexp $lines \
  {^(create_clock|set_propagated_clock|set_case_analysis|set_driving_cell|set_load|set_timing_derate) }]
foreach command {create_clock set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate} {
  if {[lsearch -regexp $kept "^$command "] < 0} {
    fail "$corner: [file tail $sdc] has no $command"
  }
}
foreach line $kept {
  eval $line
}
foreach port $clocked {
  lassign $port name direction clock
  set object [get_ports $name]
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock $object
  } else {
    set_output_delay 0.0 -clock $clock $object
  }
}

proc worst_slack {side from to} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

foreach port $clocked {
  lassign $port name direction clock
  if {$direction eq "input"} {
    set from [get_ports $name]
    set to [get_clocks $clock]
  } else {
    set from [get_clocks $clock]
    set to [get_ports $name]
  }
  set setup [worst_slack max $from $to]
  set hold [worst_slack min $from $to]
  if {$setup eq "" || $hold eq ""} {
    puts "check_models: $corner: $side: $name has no timed path to or from $clock"
    continue
  }
  puts [format "PORT %s %.4f %.4f" $name $setup $hold]
}
