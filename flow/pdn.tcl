# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 runs along the rows, so its straps join the rails only through the rails' via stacks under TopMetal1.
# A strap that lies over a rail, or within a spacing of it, displaces that rail's stack and leaves the rail
# unconnected (PDN-0178, then PDN-0179). Each strap therefore lies midway between two rails, 1.29 um from each.
# The offset places the strap's centre.
set row_height 3.78
set strap_width 1.2
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {20 * $row_height}] \
  -spacing [expr {10 * $row_height - $strap_width}] -offset [expr {0.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The SRAMs' supply pins run up Metal4, VDD! under the periphery and VDDARRAY! over the array, so Metal5 straps cross them all.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
