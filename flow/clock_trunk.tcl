# hooks are sourced inside a procedure
global trunk_block trunk_dbu trunk_macros

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
set core [$trunk_block getCoreArea]
set stage_length 500.0

# macros with a keep-out for the trunk
set trunk_macros {}
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend trunk_macros [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$edge / double($trunk_dbu)}
    }]
  }
}

proc center {inst} {
  global trunk_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $trunk_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $trunk_dbu}]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# the net that carries a gate's clock to its registers, past the buffer that follows the gate
proc gated_net {inst} {
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_gate_buffer_* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# A point inside an SRAM or its 10 um margin moves to the nearest free edge inside the core.
proc free_point {x y} {
  global trunk_macros trunk_block trunk_dbu
  set core [$trunk_block getCoreArea]
  set core_box [lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$edge / double($trunk_dbu)}}]
  foreach box $trunk_macros {
    lassign $box left bottom right top
    set left [expr {$left - 10.0}]
    set bottom [expr {$bottom - 10.0}]
    set right [expr {$right + 10.0}]
    set top [expr {$top + 10.0}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign $core_box core_left core_bottom core_right core_top
      set inside {}
      foreach move $moves {
        lassign $move distance move_x move_y
        if {$move_x >= $core_left && $move_x <= $core_right && $move_y >= $core_bottom && $move_y <= $core_top} {
          lappend inside $move
        }
      }
      lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
    }
  }
  return [list $x $y]
}

# Buffers go on the site grid of the row they fall in, and detailed placement settles any overlap.
# The buffers are FIRM, because the tree builder otherwise moves the driver of a net it works on to the middle of its sinks.
proc place_buffer {name master status x y input output} {
  global trunk_block trunk_dbu
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $trunk_block [[ord::get_db] findMaster $master] $name]
  set row_y [expr {round($y * $trunk_dbu)}]
  set placed 0
  foreach row [$trunk_block getRows] {
    set box [$row getBBox]
    if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
      set pitch [$row getSpacing]
      set site_x [expr {[$box xMin] + round(($x * $trunk_dbu - [$box xMin]) / $pitch) * $pitch}]
      set site_x [expr {min(max($site_x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x [$box yMin]
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::error FLW 915 [format "No row at (%.1f, %.1f) for %s." $x $y $name]
  }
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# leaf clock pins behind the gates of one clock net
proc leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set found [concat $found [leaves [gated_net $inst]]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
      set gated [gated_net $inst]
      lappend found [$gated getName]
      set found [concat $found [gated_nets $gated]]
    }
  }
  return $found
}

# a buffer beside each clock gate
# The slgcp_1 gate drives only this buffer, so its own slow edge never reaches a long net or the tree's root buffers.
set gate_count 0
foreach inst [$trunk_block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set short [odb::dbNet_create $trunk_block clock_gate_net_$gate_count]
  $short setSigType CLOCK
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $short
  lassign [center $inst] x y
  place_buffer clock_gate_buffer_$gate_count sg13g2_buf_8 FIRM $x $y $short $gated
  incr gate_count
}
utl::info FLW 910 "$gate_count clock gates drive a buffer of their own."

# tap points
# Each tap sits at the centre of the clock pins of its units, found by name.
set root_net [[$trunk_block findBTerm clk_core] getNet]
array set units {
  west {u_tap_port.* u_sts_port.* g_replica* u_sequencer.* u_polarity_window.*}
  stack {u_sample_store.* u_sample_fifo.*}
  cluster {u_residual_file.* g_recorr* u_energy.* u_result_port.*}
}
set taps {west stack cluster}
foreach tap $taps {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [leaves $root_net] {
    foreach pattern $units($tap) {
      if {[string match $pattern [$inst getName]]} {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 911 "No clock pin of the $tap units found."
  }
  set tap_point($tap) [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# trunk
# Every branch gets the same number of buf_16 stages, spread evenly along its own length, so the taps see about the
# same trunk delay although the west tap is much nearer the root.
set pin_box [[lindex [[$trunk_block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $trunk_dbu}]
set root_y [expr {[$core yMin] / double($trunk_dbu) + 5.0}]
set stages 1
foreach tap $taps {
  lassign $tap_point($tap) x y
  set length($tap) [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set stages [expr {max($stages, int(ceil($length($tap) / $stage_length)))}]
}

set trunk_net [odb::dbNet_create $trunk_block clk_core_trunk]
$trunk_net setSigType CLOCK
set trunk_buffers [list [place_buffer clk_core_trunk_root sg13g2_buf_16 FIRM $root_x $root_y $root_net $trunk_net]]
set trunk_nets [list $trunk_net]
foreach tap $taps {
  lassign $tap_point($tap) tap_x tap_y
  set across [expr {abs($tap_x - $root_x)}]
  set along [expr {abs($tap_y - $root_y)}]
  set input $trunk_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    # the longer leg first, so that the branch leaves the corner along its main direction
    set distance [expr {$length($tap) * $stage / $stages}]
    if {$across >= $along} {
      set step_x [expr {min($distance, $across)}]
      set step_y [expr {max(0.0, $distance - $across)}]
    } else {
      set step_y [expr {min($distance, $along)}]
      set step_x [expr {max(0.0, $distance - $along)}]
    }
    set x [expr {$root_x + ($tap_x >= $root_x ? $step_x : -$step_x)}]
    set y [expr {$root_y + ($tap_y >= $root_y ? $step_y : -$step_y)}]
    set output [odb::dbNet_create $trunk_block clk_core_${tap}_$stage]
    $output setSigType CLOCK
    lappend trunk_buffers [place_buffer clk_core_${tap}_buffer_$stage sg13g2_buf_16 FIRM $x $y $input $output]
    lappend trunk_nets $output
    set input $output
  }
  set tap_net($tap) $input
}

# sinks to their nearest tap
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [lsearch -exact $trunk_buffers $inst] >= 0} {
    continue
  }
  lassign [center $inst] x y
  set nearest ""
  foreach tap $taps {
    lassign $tap_point($tap) tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $tap
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect $tap_net($nearest)
  dict incr sinks_at $nearest
  incr moved
}
foreach tap $taps {
  lassign $tap_point($tap) x y
  utl::info FLW 912 [format "clk_core tap %s at (%.0f, %.0f), %.0f um of trunk, %d sinks." $tap $x $y $length($tap) \
    [expr {[dict exists $sinks_at $tap] ? [dict get $sinks_at $tap] : 0}]]
}
utl::info FLW 913 "clk_core trunk: [llength $trunk_buffers] sg13g2_buf_16 in $stages stages a branch, $moved sinks moved."

# wide trunk wires
if {[$trunk_block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# tree builder below the taps
# With a net list the tree builder works only on the nets named, so every gated net is named too, and clk_fe
# with its gates keeps its own local tree at the FIFO.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [$tap_net($tap) getName]
  set tree_nets [concat $tree_nets [gated_nets $tap_net($tap)]]
}
set fe_net [[$trunk_block findBTerm clk_fe] getNet]
lappend tree_nets [$fe_net getName]
set tree_nets [concat $tree_nets [gated_nets $fe_net]]

# CTS_ARGS holds the flags, and the net list is added here because the gated nets are known only now.
# The tree builder splits the list at blanks and looks each name up as written, escapes included.
if {[env_var_exists_and_non_empty CTS_ARGS]} {
  set flags $::env(CTS_ARGS)
} else {
  set flags [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
}
set ::env(CTS_ARGS) [concat $flags [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 914 "Tree builder on [llength $tree_nets] nets below the clk_core taps and on clk_fe."
