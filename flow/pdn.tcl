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
# Over the rows the rails join the TopMetal1 straps directly. Metal5 straps there would run beside the rails without
# touching them, and pdngen cannot repair the channels that leaves (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
