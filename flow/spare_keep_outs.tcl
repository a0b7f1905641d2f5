# The spares' keep-outs, for flow/spare_gates.tcl and flow/spare_flops_beside.tcl: the SRAMs, their pin channels and
# the blockages as flow/spare_flops.tcl recorded them (block property spare_keep_outs), the sample channels, which the
# floorplan fences for the sample path's cells, and a margin around each pin buffer. Boxes in database units.
proc spare_keep_outs {block buffer_margin_um} {
  set recorded [odb::dbStringProperty_find $block spare_keep_outs]
  if {$recorded eq "NULL"} {
    utl::error FLW 944 "Spares: no keep-outs recorded, so the spare flops were not made (flow/spare_flops.tcl)."
  }
  set keep_outs [$recorded getValue]
  set channels [odb::dbStringProperty_find $block "region sample_channels boxes"]
  if {$channels ne "NULL"} {
    foreach {x0 y0 x1 y1} [$channels getValue] {
      lappend keep_outs [list $x0 $y0 $x1 $y1]
    }
  }
  set margin [expr {round($buffer_margin_um * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst pin_buffer_site] ne "NULL"} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $keep_outs
}
