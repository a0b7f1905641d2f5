# TOP_ODB=<placed database> TOP_VIEWS=<hand-off views> TOP_CORNER=slow|fast openroad -exit -no_init -threads 4 time.tcl

set here [file dirname [file normalize [info script]]]
set project [file normalize $here/../..]

proc fail {message} {
  puts "time: FAIL: $message"
  exit 1
}

foreach name {TOP_ODB TOP_VIEWS TOP_CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [file normalize $::env(TOP_VIEWS)]
set corner $::env(TOP_CORNER)
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set model $views/sagebrush_red.$corner.lib
foreach path [list $::env(TOP_ODB) $model] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

read_db $::env(TOP_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $model
source $platform/setRC.tcl
estimate_parasitics -placement
read_sdc $here/ranging_top.sdc

# The block's registers see each clock at its pin's arrival plus the mean arrival inside the block, which its
# model carries in its comment. The port budgets count from that mean edge, late in setup and early in hold, with
# the block's own derates, as its constraints' reference registers do.
set channel [open $model]
set head [read $channel 2000]
close $channel
set channel [open $views/sagebrush_red.func.sdc]
set constraints [read $channel]
close $channel
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $constraints -> early_derate]
    || ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $constraints -> late_derate]} {
  fail "sagebrush_red.func.sdc gives no early and late derate"
}
foreach clock {clk_core clk_fe} {
  if {![regexp "$clock (\[0-9.\]+) ns" $head -> inside]} {
    fail "[file tail $model] gives no mean clock arrival for $clock"
  }
  set pin [get_pins u_red/$clock]
  set early_edge($clock) [expr {[get_property $pin arrival_min_rise] + $early_derate * $inside}]
  set late_edge($clock) [expr {[get_property $pin arrival_max_rise] + $late_derate * $inside}]
}

# ports of the block and their budgets
if {[catch {exec python3 $project/scripts/handoff/port_table.py $project/doc} table]} {
  fail "cannot read the port table: $table"
}
set ports {}
foreach line [split $table \n] {
  lassign $line name direction clock edge budget
  if {$budget ne "-"} {
    lappend ports [list $name $direction $clock $budget]
  }
}

# Each path between a stand-in flop and the block is timed as placed, and its margin is taken as if the outside
# used its whole port budget from the mean edge: an input then reaches the block's pin a budget after that edge (or
# at the edge itself, for hold), and an output must be there a budget before the next one (or after this one).
set side [expr {$corner eq "fast" ? "min" : "max"}]
set uncertainty [expr {$side eq "max" ? 0.25 : 0.05}]
array set worst {}
set failed 0
foreach port $ports {
  lassign $port name direction clock budget
  set pin [get_pins u_red/$name]
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay $side -to $pin]
  } else {
    set paths [find_timing_paths -path_delay $side -through $pin]
  }
  if {[llength $paths] != 1} {
    puts "time: $corner: u_red/$name has [llength $paths] timed paths"
    set failed 1
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set period [get_property [get_clocks $clock] period]
  set early $early_edge($clock)
  set late $late_edge($clock)
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  set arrival [expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}]
  if {$direction eq "input" && $side eq "max"} {
    set margin [expr {$slack - ($budget - ($arrival - $late))}]
  } elseif {$direction eq "input"} {
    set margin [expr {$slack - ($arrival - $early)}]
  } elseif {$side eq "max"} {
    set margin [expr {$period + $late - $uncertainty - $budget - $arrival}]
  } else {
    set margin [expr {$arrival - $early - $uncertainty}]
  }
  regexp {^([a-z]+)_} $name -> stream
  set key "$stream [expr {$direction eq "input" ? "in" : "out"}]"
  if {$slack < 0 || $margin < 0} {
    puts [format "time: %s: u_red/%s slack %.3f ns, margin at the %.1f ns budget %.3f ns" $corner $name $slack $budget $margin]
    set failed 1
  }
  if {![info exists worst($key)]} {
    set worst($key) [list 0 $slack $name $margin $name $budget]
  }
  lassign $worst($key) count worst_slack slack_port worst_margin margin_port
  incr count
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set slack_port $name
  }
  if {$margin < $worst_margin} {
    set worst_margin $margin
    set margin_port $name
  }
  set worst($key) [list $count $worst_slack $slack_port $worst_margin $margin_port $budget]
}

puts [format "\n%s corner, %s paths between the stand-in flops and u_red (mean edge clk_core %.3f to %.3f ns, clk_fe %.3f to %.3f ns)" \
  $corner [expr {$side eq "max" ? "setup" : "hold"}] $early_edge(clk_core) $late_edge(clk_core) $early_edge(clk_fe) $late_edge(clk_fe)]
puts [format "%-11s %5s %9s %9s %9s  %-18s %s" group ports budget slack_ns margin_ns worst_slack worst_margin]
foreach key [lsort [array names worst]] {
  lassign $worst($key) count worst_slack slack_port worst_margin margin_port budget
  puts [format "%-11s %5d %9.1f %9.3f %9.3f  %-18s %s" $key $count $budget $worst_slack $worst_margin $slack_port $margin_port]
}
if {[array size worst] == 0} {
  fail "no path between the stand-in flops and u_red was timed"
}
if {$failed} {
  puts "time: FAIL"
  exit 1
}
puts "time: PASS"
