# SRAM outputs
# Every SRAM data output drives one sg13g2_buf_8 set just outside its halo, so that the pin sees a few microns of wire.
# On run R5 the tap SRAM's outputs reached their first repair buffer 290 to 370 um away and drove up to 108.5 fF,
# against the macro's limit of 64 fF. The buffers are held in place once legalized (flow/connect_supplies.tcl).
set block [ord::get_db_block]
set offset [ord::microns_to_dbu 7.0]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] eq "R0"}]
  set y [expr {$pins_south ? [$box yMin] - $offset : [$box yMax] + $offset}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    insert_buffer -net [get_nets [$net getName]] \
      -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_output_$count
    incr count
  }
}
utl::info FLW 930 "$count SRAM outputs buffered at their pins."
