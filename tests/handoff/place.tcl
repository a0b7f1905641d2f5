# TOP_NETLIST=<netlist> TOP_VIEWS=<hand-off views> TOP_ODB=<placed database> openroad -exit -no_init -threads 4 place.tcl

proc fail {message} {
  puts "place: FAIL: $message"
  exit 1
}

foreach name {TOP_NETLIST TOP_VIEWS TOP_ODB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [file normalize $::env(TOP_VIEWS)]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/sagebrush_red.lef
define_corners slow fast
foreach corner {slow fast} name {slow_1p08V_125C fast_1p32V_m40C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
  read_liberty -corner $corner $views/sagebrush_red.$corner.lib
}
read_verilog $::env(TOP_NETLIST)
link_design ranging_top

# floorplan
# The block sits 100 um in from the south-west corner, with room around it for the stand-in flops.
initialize_floorplan -die_area {0 0 2000 1420} -core_area {10 10 1990 1410} -site CoreSite
# the block's own track grid, on which its pins lie
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_macro -macro_name u_red -location {100.8 105.84} -orientation R0
set block [ord::get_db_block]
set red [$block findInst u_red]
if {$red eq "NULL" || ![$red isFixed] && [$red getPlacementStatus] ne "FIRM"} {
  fail "u_red is not placed"
}
cut_rows

# power grid
# The chip's TopMetal2 straps run east to west over the block and land on its TopMetal1 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 300.0 -offset 150.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}
define_pdn_grid -name block -macro -instances u_red -halo {10 10 10 10}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Every net must reach the block's supply pins through vias inside its outline.
set box [$red getBBox]
foreach name {VDD VSS} {
  set vias 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
          && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
        incr vias
      }
    }
  }
  if {$vias == 0} {
    fail "no via joins the $name straps to the block's supply pins"
  }
  puts "place: $vias vias join the $name straps to the block"
}

# stand-in flops and top ports
# Each stand-in cell goes just outside the block, at the pin that it drives or takes, as the engine's and the
# front end's port flops would, and is then legalized.
place_pins -hor_layers Metal3 -ver_layers Metal2
set gap [ord::microns_to_dbu 6.0]
foreach inst [$block getInsts] {
  if {$inst eq $red || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set target ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # clocks and resets come from the top's ports
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $red} {
        set target [$other getBBox]
      }
    }
  }
  if {$target eq ""} {
    fail "[$inst getName] reaches no pin of u_red"
  }
  set x [expr {([$target xMin] + [$target xMax]) / 2}]
  set y [expr {([$target yMin] + [$target yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set edge [lindex [lsort -integer -index 1 [list [list west [expr {$x - [$box xMin]}]] \
    [list east [expr {[$box xMax] - $x}]] [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]] 0 0]
  switch $edge {
    west {set x [expr {[$box xMin] - $gap - $width}]}
    east {set x [expr {[$box xMax] + $gap}]}
    south {set y [expr {[$box yMin] - $gap - $height}]}
    north {set y [expr {[$box yMax] + $gap}]}
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement

# clock trees
# The tree builder reads the block's insertion delay from its model and delays the stand-in flops to match it.
read_sdc [file join [file dirname [info script]] ranging_top.sdc]
source $platform/setRC.tcl
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_enable \
  -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

write_db $::env(TOP_ODB)
puts "place: PASS"
