set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# edges follow the SRAMs as placed
proc sram_box {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend boxes [$inst getBBox]
    }
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [lmap edge [list $left $bottom $right $top] {ord::dbu_to_microns $edge}]
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

lassign [sram_box RM_IHPSG13_1P_256x64_c2_bm_bist] stack_left stack_bottom stack_right stack_top
lassign [sram_box RM_IHPSG13_1P_256x32_c2_bm_bist] taps_left taps_bottom taps_right taps_top
lassign [sram_box RM_IHPSG13_1P_256x16_c2_bm_bist] polarity_left polarity_bottom polarity_right polarity_top

# the edges' rule, as release 2.1's pins were placed
proc pin_edge_constraints {stack_left stack_top taps_top polarity_bottom die_width} {
  # clk_core and rst_core_n at the south-west corner
  set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] -region bottom:4-28

  # sample stream and clk_fe on the south edge, just west of the stack
  # The bottom row runs from the core's west edge to 4 um short of the stack, about 11 um above the pins, so every pin
  # of this range has free sites within 50 um along both axes; so have the result pins on the east edge, where the
  # rows above the stack run to the core's east edge.
  set sample_right [expr {$stack_left - 10.0}]
  set_io_pin_constraint -pin_names [port_names {clk_fe rst_fe_n sample_*}] \
    -region bottom:[expr {$sample_right - 240.0}]-$sample_right

  # tap and STS streams on the west edge, facing the rows of the channel between the tap and polarity SRAMs
  # Each of these pins gets a buffer whose pin lies within 50 um of it along both axes (flow/port_buffers.tcl). The
  # channel's rows start at the core's west edge, about 11 um east of the pins, and the two rows along each SRAM's
  # pin edge (past its 4 um halo) are kept for the SRAM output buffers. The pins therefore span the free rows and
  # 32 um beyond them at either end (50 um less the 11 um to the first site, less 7 um so that the end pins still have
  # a few sites to choose from): 122 um for the 54 pins at 2 um.
  set channel_low [expr {$taps_top + 4.0 + 2 * 3.78}]
  set channel_high [expr {$polarity_bottom - 4.0 - 2 * 3.78}]
  set_io_pin_constraint -pin_names [port_names {tap_* sts_*}] \
    -region left:[expr {$channel_low - 32.0}]-[expr {$channel_high + 32.0}]

  # results on the east edge, above the stack
  set_io_pin_constraint -pin_names [port_names {result_*}] \
    -region right:[expr {$stack_top + 20.0}]-[expr {$stack_top + 220.0}]

  # test ports on the north edge
  set test_center [expr {$die_width / 2}]
  set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] \
    -region top:[expr {$test_center - 100.0}]-[expr {$test_center + 100.0}]
}

# Release 3.0 is a drop-in for release 2.1: every signal pin goes where release 2.1 has it, from the committed
# pin-and-outline start (signoff/sagebrush_red_pins.def, written by scripts/pin_start.tcl from run W1), so that the
# pin placer places none of them. The edge constraints above are the rule that those places follow. On run K1,
# without this, the placer kept every pin on its edge and layer but shuffled 157 of them within their ranges, and
# scripts/pin_check.tcl failed on 314 rows. With PIN_EDGES_ONLY=1 the edge constraints alone are set, as for a new
# outline. The start is read into a database of its own, as scripts/pin_check.tcl reads it.
proc place_release_pins {} {
  set path [file normalize [file join [file dirname [info script]] .. signoff sagebrush_red_pins.def]]
  if {![file readable $path]} {
    utl::error FLW 952 "Pins: cannot read the pin start $path."
  }
  set start_db [odb::dbDatabase_create]
  odb::read_lef $start_db $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  odb::read_lef $start_db $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  odb::read_def [$start_db getTech] $path
  set start [[$start_db getChip] getBlock]
  set dbu [$start getDbUnitsPerMicron]
  set placed 0
  foreach port [$start getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap pin [$port getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
      utl::error FLW 953 "Pins: [$port getName] has [llength $boxes] shapes in $path, not one."
    }
    set box [lindex $boxes 0]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    place_pin -pin_name [$port getName] -layer [[$box getTechLayer] getName] -location $centre \
      -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    incr placed
  }
  odb::dbDatabase_destroy $start_db
  set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {
    $bterm getName}] {^(VDD|VSS)$}]]
  if {$placed != $signals} {
    utl::error FLW 954 "Pins: $placed pins placed from the start, the block has $signals signal pins."
  }
  utl::info FLW 955 "Pins: $placed signal pins placed where release 2.1 has them."
}
if {[info exists ::env(PIN_EDGES_ONLY)] && $::env(PIN_EDGES_ONLY) eq "1"} {
  pin_edge_constraints $stack_left $stack_top $taps_top $polarity_bottom $die_width
} else {
  place_release_pins
}
