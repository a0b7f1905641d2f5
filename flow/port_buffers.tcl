# Pin buffers of the stream and reset ports, before global placement (PRE_GLOBAL_PLACE_TCL), once the pins are placed.
# Each port gets a buffer of its own on the free site nearest its pin: an input port drives the buffer and nothing
# else, an output port is driven by the buffer and nothing else. The buffer's pin lies within 50 um of the port's pin
# measured along both axes (|dx| + |dy|), the buffer is fixed (FIRM in the database, FIXED in DEF), and the port's
# net is dont_touch, so that no repair moves the buffer, or buffers the net or puts a diode on it. An input's buffer
# is dont_touch too: it drives the far net, whose repair sizes its driver, and on trial T5 the resizer turned
# result_ready's fixed sg13g2_buf_2 into an sg13g2_buf_4 over its neighbour. An output's buffer is not: its far net
# crosses the die from the result port and is buffered before the buffer's pin, which the resizer refuses on a
# dont_touch load and stops (RSZ-3006, trial T5); the buffer's own net is dont_touch, so repair does not size it for
# that net. The flow's own port buffering, which follows this hook, skips dont_touch nets and still buffers the test
# ports. Hold delay for the inputs can then only go on the buffer's far side, toward the port registers. The hook
# stops and names the port when no free site lies within reach. Each buffer keeps its site, orientation and cell in a
# property (pin_buffer_site): the antenna repair of the route stages resets some fixed cells to placed (run H1), and
# flow/hold_pin_buffers.tcl checks the buffers against it and fixes them again.
#
# Hooks are sourced inside a procedure, so everything here is local or in a procedure of its own.

proc port_buffer_plan {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set patterns {sample_* tap_* sts_* result_* rst_core_n rst_fe_n}
  set expected 158
  set reach [expr {round(50.0 * $dbu)}]
  # A small buffer on the inputs, so that the chip's driver sees one defined pin; a buffer for the specification's
  # 20 fF output load and up to 50 um of wire on the outputs (as release 1.1's ECO used on the result outputs).
  set input_master [$db findMaster sg13g2_buf_2]
  set output_master [$db findMaster sg13g2_buf_4]
  if {$input_master eq "NULL" || $output_master eq "NULL"} {
    utl::error FLW 970 "Pin buffers: the kit has no sg13g2_buf_2 or sg13g2_buf_4."
  }

  # the ports, by query
  set bterms {}
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_name $port]]
    if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      utl::error FLW 971 "Pin buffers: port [get_name $port] is not placed."
    }
    lappend bterms $bterm
  }
  if {[llength $bterms] != $expected} {
    utl::error FLW 972 "Pin buffers: $patterns match [llength $bterms] ports, not $expected."
  }

  # rows as {y x0 x1 orient site_width}, and the stretches of each that are taken
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set taken [dict create]
  proc take {taken_name y0 y1 x0 x1} {
    upvar $taken_name taken
    upvar rows rows
    foreach row $rows {
      lassign $row y rx0 rx1 orient width top
      if {$top > $y0 && $y < $y1} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  # fixed and firm cells (the SRAMs), and placement blockages, soft ones too
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      take taken [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take taken [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
  # The SRAM output buffers go in after global placement, 7 um outside each SRAM's pin edge (flow/sram_outputs.tcl),
  # so the 7.56 um (two rows) beyond the 4 um halo along that edge, and 10 um past its ends, are kept for them.
  set row_height [expr {round(3.78 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {round(4.0 * $dbu)}]
    set margin [expr {round(10.0 * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
      set y1 [expr {[$box yMin] - $halo}]
      set y0 [expr {$y1 - 2 * $row_height}]
    } else {
      set y0 [expr {[$box yMax] + $halo}]
      set y1 [expr {$y0 + 2 * $row_height}]
    }
    take taken $y0 $y1 [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
  }

  # nearest free site for a port: {distance x y orient}, or {} with none within reach
  proc nearest_site {bterm} {
    upvar rows rows taken taken reach reach input_master input_master output_master output_master
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [expr {$input ? $input_master : $output_master}]
    set pin_box [[$master findMTerm [expr {$input ? "A" : "X"}]] getBBox]
    set pin_dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach row $rows {
      lassign $row y rx0 rx1 orient site top
      if {$orient eq "MX"} {
        set pin_y [expr {$y + $height - ([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set pin_y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
      set dy [expr {abs($pin_y - $port_y)}]
      if {$dy > $reach} {
        continue
      }
      # free stretches of the row, between the taken ones
      set busy [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
      set free {}
      set at $rx0
      foreach stretch $busy {
        lassign $stretch b0 b1
        if {$b0 > $at} {
          lappend free [list $at [expr {min($b0, $rx1)}]]
        }
        set at [expr {max($at, $b1)}]
      }
      if {$at < $rx1} {
        lappend free [list $at $rx1]
      }
      set target [expr {$port_x - $pin_dx}]
      foreach stretch $free {
        lassign $stretch f0 f1
        # on the site grid, inside the stretch
        set first [expr {$rx0 + (($f0 - $rx0 + $site - 1) / $site) * $site}]
        set last [expr {$rx0 + (($f1 - $width - $rx0) / $site) * $site}]
        if {$last < $first} {
          continue
        }
        set x [expr {$rx0 + round(double($target - $rx0) / $site) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set distance [expr {abs($x + $pin_dx - $port_x) + $dy}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $y $orient]
        }
      }
    }
    return $best
  }

  # The ports whose nearest free site is farthest are placed first (the ends of the west range), so that a port
  # with room to spare does not take the only sites that another one has; ties go along the edge.
  set order {}
  foreach bterm $bterms {
    set best [nearest_site $bterm]
    set box [$bterm getBBox]
    lappend order [list [expr {$best eq "" ? $reach + 1 : [lindex $best 0]}] [$box xMin] [$box yMin] $bterm]
  }
  set order [lsort -integer -decreasing -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $order]]]

  set placed {}
  set worst 0
  foreach entry $order {
    set bterm [lindex $entry 3]
    set name [$bterm getName]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [expr {$input ? $input_master : $output_master}]
    set width [$master getWidth]
    set best [nearest_site $bterm]
    if {$best eq ""} {
      utl::error FLW 973 "Pin buffers: no free site within 50 um of the pin of $name along the axes."
    }
    lassign $best distance x y orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, $distance)}]

    # the port's net keeps the port and the new buffer; every cell on it moves to an inner net
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] == 0} {
      utl::error FLW 974 "Pin buffers: the net of $name is missing, unconnected or shared with another port."
    }
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    set inst [odb::dbInst_create $block $master pin_buffer_$label]
    set inner [odb::dbNet_create $block pin_buffer_net_$label]
    if {$inst eq "NULL" || $inner eq "NULL"} {
      utl::error FLW 975 "Pin buffers: cannot create the buffer or net for $name."
    }
    $inner setSigType SIGNAL
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      [$inst findITerm A] connect $port_net
      [$inst findITerm X] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm X] connect $port_net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    # the site, kept in the database, so that flow/hold_pin_buffers.tcl can check it after each antenna repair
    odb::dbStringProperty_create $inst pin_buffer_site [list $x $y $orient [$master getName]]
    $inst setDoNotTouch $input
    $port_net setDoNotTouch 1
    lappend placed [format "%-16s %-3s %-30s %-13s %9.2f %9.2f %6.1f" $name [expr {$input ? "in" : "out"}] \
      [$inst getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$distance / double($dbu)}]]
  }
  puts [format "%-16s %-3s %-30s %-13s %9s %9s %6s" port dir buffer cell x_um y_um reach]
  puts [join $placed \n]
  utl::info FLW 976 [format "Pin buffers: %d ports, each with a fixed buffer, farthest pin %.1f um along the axes." \
    [llength $placed] [expr {$worst / double($dbu)}]]
}
port_buffer_plan
