# Pin buffers, and spare cells, held after the antenna repair of the route stages (POST_GLOBAL_ROUTE_TCL and
# POST_DETAIL_ROUTE_TCL).
# repair_antennas resets some fixed cells next to its diodes to placed: on run H1 the global-route stage's repair left
# the pin buffers of result_data[11] and result_data[14] at their sites but placed, not fixed, and the boundary rule
# wants each pin buffer fixed. Every pin buffer must still be the cell that flow/port_buffers.tcl put at its site, in
# its orientation (property pin_buffer_site); the hook stops and names the buffer if one has moved, changed cell or
# lost its property, and sets every one that is no longer fixed to fixed again.
#
# Hooks are sourced inside a procedure, so everything here is local or in a procedure of its own.

proc hold_pin_buffers {} {
  set block [ord::get_db_block]
  set expected 158
  set held 0
  set refixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set property [odb::dbStringProperty_find $inst pin_buffer_site]
    if {$property eq "NULL"} {
      if {[string match pin_buffer_* $name]} {
        utl::error FLW 981 "Pin buffer hold: $name has no recorded site (pin_buffer_site)."
      }
      continue
    }
    lassign [$property getValue] x y orient master
    lassign [$inst getLocation] now_x now_y
    set now_master [[$inst getMaster] getName]
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || $now_master ne $master} {
      utl::error FLW 982 [format "Pin buffer hold: %s is %s at (%.2f, %.2f) %s, not %s at its site (%.2f, %.2f) %s." \
        $name $now_master [ord::dbu_to_microns $now_x] [ord::dbu_to_microns $now_y] [$inst getOrient] $master \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend refixed "$name ([$inst getPlacementStatus])"
      $inst setPlacementStatus FIRM
    }
    incr held
  }
  if {$held != $expected} {
    utl::error FLW 983 "Pin buffer hold: $held cells carry a pin buffer site, not $expected."
  }
  utl::info FLW 984 [format "Pin buffer hold: %d pin buffers at their sites, %d set fixed again%s" $held \
    [llength $refixed] [expr {[llength $refixed] ? ": [join $refixed {, }]." : "."}]]
}
hold_pin_buffers

# The spare cells are fixed where flow/spare_flops.tcl and flow/spare_gates.tcl put them; the same antenna repair may
# leave one placed, so every spare that is no longer fixed is set fixed again (its place is judged by
# scripts/list_spares.tcl).
proc hold_spares {} {
  set refixed {}
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbStringProperty_find $inst spare] eq "NULL"} {
      continue
    }
    incr spares
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend refixed "[$inst getName] ([$inst getPlacementStatus])"
      $inst setPlacementStatus FIRM
    }
  }
  utl::info FLW 948 [format "Spare hold: %d spare cells, %d set fixed again%s" $spares [llength $refixed] \
    [expr {[llength $refixed] ? ": [join $refixed {, }]." : "."}]]
}
hold_spares
