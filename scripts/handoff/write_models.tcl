# HANDOFF_RESULTS=<flow results> HANDOFF_SPEF_DIR=<extracted parasitics> HANDOFF_DIR=<views> HANDOFF_CORNER=slow|typ|fast
#   openroad -exit -no_init -threads 4 scripts/handoff/write_models.tcl
# One corner a session: with several corners loaded, write_timing_model gives the fast model the slow corner's
# clock-to-output, which hides hold misses at the chip.

set project [file normalize [file join [file dirname [info script]] ../..]]

proc fail {message} {
  puts "write_models: FAIL: $message"
  exit 1
}

foreach name {HANDOFF_RESULTS HANDOFF_SPEF_DIR HANDOFF_DIR HANDOFF_CORNER PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb [file normalize $::env(HANDOFF_RESULTS)]/6_final.odb
set spef_dir [file normalize $::env(HANDOFF_SPEF_DIR)]
set out [file normalize $::env(HANDOFF_DIR)]
set corner $::env(HANDOFF_CORNER)
set block_name sagebrush_red
set sdc $out/$block_name.func.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  fail "no corner $corner (slow, typ or fast)"
}
set spef [file join $spef_dir $cell_corner($corner).spef]
foreach path [list $odb $spef $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

read_db $odb
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend libraries $sram_dir/[$master getName]_$sram_corner($corner).lib
    }
  }
}
foreach library [lsort -unique $libraries] {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}

# The SPEF escapes no slash in the flat block's names, and its divider is another character.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel

# Port slews and derate gaps, measured in a session of their own because a driving cell cannot be taken back. The
# session keeps the clocks, modes, drivers and loads of the constraints, and times every clocked port at 0 ns from
# its clock, with and without the constraints' derates.
if {[info exists ::env(HANDOFF_MEASURE)]} {
  set kept [lsearch -all -inline -regexp $lines {^(create_clock|set_propagated_clock|set_case_analysis|set_driving_cell|set_load) }]
  set derates [lsearch -all -inline -regexp $lines {^set_timing_derate }]
  if {[llength $derates] == 0} {
    fail "[file tail $sdc] sets no derate"
  }
  set base_sdc [file join $out .$block_name.$corner.base.sdc]
  set channel [open $base_sdc w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $base_sdc
  file delete $base_sdc

  set channel [open $::env(HANDOFF_MEASURE).slews w]
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set slew [get_property $port slew_${side}_$edge]
        if {![string is double -strict $slew]} {
          fail "$corner: no $side $edge slew at [get_full_name $port]"
        }
        puts $channel "set_input_transition -$edge -$side $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $channel

  if {[catch {exec python3 $project/scripts/handoff/port_table.py $project/doc} table]} {
    fail "cannot read the port table: $table"
  }
  set inputs {}
  foreach line [split $table \n] {
    lassign $line name direction clock
    if {$clock eq "-"} {
      continue
    }
    if {$direction eq "input"} {
      set_input_delay 0.0 -clock $clock [get_ports $name]
      lappend inputs [list $name $clock]
    } else {
      set_output_delay 0.0 -clock $clock [get_ports $name]
    }
  }
  proc worst_slack {side from to} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    return $worst
  }
  foreach input $inputs {
    lassign $input name clock
    set plain($name) [list [worst_slack max [get_ports $name] [get_clocks $clock]] [worst_slack min [get_ports $name] [get_clocks $clock]]]
  }
  foreach line $derates {
    eval $line
  }
  set channel [open $::env(HANDOFF_MEASURE).gaps w]
  foreach input $inputs {
    lassign $input name clock
    lassign $plain($name) setup hold
    set derated_setup [worst_slack max [get_ports $name] [get_clocks $clock]]
    set derated_hold [worst_slack min [get_ports $name] [get_clocks $clock]]
    if {$setup eq "" || $hold eq "" || $derated_setup eq "" || $derated_hold eq ""} {
      fail "$corner: $name has no timed path to $clock"
    }
    puts $channel [format "%s %s %.5f %.5f" $name $clock [expr {$setup - $derated_setup}] [expr {$hold - $derated_hold}]]
  }
  close $channel
  exit 0
}
set measured [file join $out .$block_name.$corner]
set ::env(HANDOFF_MEASURE) $measured
if {[catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} output]
    || ![file readable $measured.slews] || ![file readable $measured.gaps]} {
  puts $output
  fail "$corner: the port slews and derate gaps could not be measured"
}
unset ::env(HANDOFF_MEASURE)
set slews $measured.slews

# functional constraints with the drivers' slews in place of the drivers
# write_timing_model adds the delay of a port's driving cell into every arc of the port (30 ps on clk_core and
# 79 ps on clk_fe at the slow corner), and the chip counts its own driver again. Without any driver the arcs are
# taken at a step input and came out up to 76 ps optimistic on run R5 at the slow corner.
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
if {[llength $kept] == [llength $lines]} {
  fail "[file tail $sdc] sets no driving cell, so it is not the file that this script expects"
}
set model_sdc [file join $out .$block_name.$corner.model.sdc]
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $model_sdc
read_sdc $slews
file delete $model_sdc $slews
# Port timing must count the insertion delay of the block's own trees.
if {[llength [all_clocks]] == 0} {
  fail "$corner: [file tail $sdc] defines no clock"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "$corner: [get_name $clock] is not propagated, so the model would leave out the block's clock tree"
  }
}

# Nothing may be timed before write_timing_model: it sets its own loads on the outputs, and with the SPEF already
# reduced for the first ones it wrote output arcs 50 ps slower than the flat block on run R5.
set model $out/$block_name.$corner.lib
write_timing_model -library_name ${block_name}_$cell_corner($corner) -cell_name $block_name $model

# The mean clock arrival at the registers, from which the port budgets count, goes into the model's comment, so that
# the chip can balance its own flops to it.
source /opt/signoff/sdc.tcl
set arrivals {}
foreach clock [all_clocks] {
  lappend arrivals [format "%s %.3f ns" [get_name $clock] [mean_clock_arrival $clock]]
}
set channel [open $model]
set text [read $channel]
close $channel

# write_timing_model leaves set_timing_derate out. The setup and hold checks of each clocked input get the
# difference that the block's derates make to them in the flat block, so that a chip which derates only its own
# cells and the model's delay arcs sees the block as sign-off does.
set channel [open $measured.gaps]
set gaps [split [string trim [read $channel]] \n]
close $channel
file delete $measured.gaps
set patched 0
foreach line $gaps {
  lassign $line name clock setup_gap hold_gap
  set start [string first "\n    pin(\"$name\") \{\n" $text]
  set end [string first "\n    \}\n" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    fail "$corner: no pin $name in the model"
  }
  set body [string range $text $start $end]
  set found 0
  foreach {whole} [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
    if {![regexp "related_pin : \"$clock\";" $whole] || ![regexp {timing_type : (setup|hold)_rising;} $whole -> check]} {
      continue
    }
    set gap [expr {$check eq "setup" ? $setup_gap : $hold_gap}]
    set places [regexp -all -inline -indices {values\("([^",]+)"\)} $whole]
    if {[llength $places] != 4} {
      fail "$corner: the $check check of $name is not a pair of scalars"
    }
    set changed ""
    set next 0
    foreach {place number} $places {
      set value [string range $whole {*}$number]
      append changed [string range $whole $next [expr {[lindex $place 0] - 1}]]
      append changed "values(\"[format %.5f [expr {$value + $gap}]]\")"
      set next [expr {[lindex $place 1] + 1}]
    }
    append changed [string range $whole $next end]
    set body [string map [list $whole $changed] $body]
    incr found
  }
  if {$found != 2} {
    fail "$corner: $name has $found setup and hold checks against $clock in the model, not 2"
  }
  set text [string replace $text $start $end $body]
  incr patched
}

set comment "mean clock arrival at the registers: [join $arrivals {, }]"
if {[regsub {\n  comment\s*: "";\n} $text "\n  comment : \"$comment\";\n" text] != 1} {
  fail "$corner: no empty comment in the model to take the clock arrivals"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "write_models: $corner: $comment, derate gaps on $patched inputs"
puts "write_models: PASS"
