# HANDOFF_RESULTS=<flow results> HANDOFF_SPEF_DIR=<extracted parasitics> HANDOFF_DIR=<views> HANDOFF_MODE=func|shift
#   [CORE_PERIOD_NS=<clk_core period> HANDOFF_NAME=<file name's mode part>]
#   openroad -exit -no_init -threads 4 scripts/handoff/write_constraints.tcl
# The functional SDC reads clk_core's period from CORE_PERIOD_NS (6.666 ns, the 150 MHz grade, when unset); the
# 133 MHz grade's file is written with 7.518 ns under a name of its own.

set project [file normalize [file join [file dirname [info script]] ../..]]

proc fail {message} {
  puts "write_constraints: FAIL: $message"
  exit 1
}

foreach name {HANDOFF_RESULTS HANDOFF_SPEF_DIR HANDOFF_DIR HANDOFF_MODE PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb [file normalize $::env(HANDOFF_RESULTS)]/6_final.odb
set spef_dir [file normalize $::env(HANDOFF_SPEF_DIR)]
set out [file normalize $::env(HANDOFF_DIR)]
set mode $::env(HANDOFF_MODE)
set name [expr {[info exists ::env(HANDOFF_NAME)] && $::env(HANDOFF_NAME) ne "" ? $::env(HANDOFF_NAME) : $mode}]
set block_name sagebrush_red
set sdc $project/constraints/${block_name}_$mode.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners {slow typ fast}
foreach path [concat $odb $sdc [lmap corner $corners {file join $spef_dir $cell_corner($corner).spef}]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $out

# all three corners in one session, so that the register nearest the mean clock arrival suits each of them
define_corners {*}$corners
read_db $odb
set srams {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend srams [$master getName]
    }
  }
}
foreach corner $corners {
  set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach sram [lsort -unique $srams] {
    lappend libraries $sram_dir/${sram}_$sram_corner($corner).lib
  }
  foreach library $libraries {
    if {![file readable $library]} {
      fail "cannot read $library"
    }
    read_liberty -corner $corner $library
  }
}

# The SPEF escapes no slash in the flat block's names, and its divider is another character.
foreach corner $corners {
  set spef [file join $spef_dir $cell_corner($corner).spef]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# The mode's files are read as sign-off reads them, with the tree built and without the flow's free scan_en, and
# written out resolved: one file with every port budget tied to the register nearest the mean clock arrival.
cd $project
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$mode: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "$mode: [get_name $clock] is not propagated"
  }
}
write_sdc -no_timestamp $out/$block_name.$name.sdc

puts "write_constraints: $name: [llength [all_clocks]] clocks, clk_core [get_property [get_clocks clk_core] period] ns,\
  worst slack over the three corners:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "write_constraints: PASS"
