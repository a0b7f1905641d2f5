# hooks are sourced inside a procedure
global clock_block clock_dbu clock_macros clock_groups clock_srams clock_count fanout clock_rows clock_taken \
  clock_spot leaf_size leaf_diameter cluster_diameter

set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]
set clock_count 0

# tree shape (pins, um)
set leaf_size 8
# At 300 um a fan-out of eight needs three levels over run N1's 563 clusters, and 350 um would keep two over 442:
# with two levels of eight the level nets grow so long that the clusters' arrivals on global-route parasitics spread
# 0.51 ns, against 0.37 ns with three (run N1's placement, scripts from this hook, runs/clock_tree.rst).
set cluster_diameter 300.0
# a leaf buffer's pins lie within 100 um, so its net stays short when routed (run R3: 448 um on one leaf, 0.27 ns)
set leaf_diameter 100.0
# The kit's fan-out limit of eight holds on clock nets too, for every level of the tree.
set fanout 8
set stage_length 700.0

# macros keep clock cells out of their area and a 10 um margin
set clock_macros {}
foreach inst [$clock_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend clock_macros [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$edge / double($clock_dbu)}
    }]
  }
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc pin_point {iterm} {
  global clock_dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($clock_dbu)}] [expr {$y / double($clock_dbu)}]]
}

proc free_point {x y} {
  global clock_macros clock_block clock_dbu
  set core [$clock_block getCoreArea]
  set core_left [expr {[$core xMin] / double($clock_dbu) + 5.0}]
  set core_bottom [expr {[$core yMin] / double($clock_dbu) + 5.0}]
  set core_right [expr {[$core xMax] / double($clock_dbu) - 10.0}]
  set core_top [expr {[$core yMax] / double($clock_dbu) - 5.0}]
  foreach box $clock_macros {
    lassign $box left bottom right top
    set left [expr {$left - 10.0}]
    set bottom [expr {$bottom - 10.0}]
    set right [expr {$right + 10.0}]
    set top [expr {$top + 10.0}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves {}
      foreach move [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]] {
        lassign $move distance move_x move_y
        if {$move_x >= $core_left && $move_x <= $core_right && $move_y >= $core_bottom && $move_y <= $core_top} {
          lappend moves $move
        }
      }
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list [expr {min(max($x, $core_left), $core_right)}] [expr {min(max($y, $core_bottom), $core_top)}]]
}

# Each clock cell takes the free site nearest its point, in the rows within 40 um, and is fixed there (FIRM), so that
# the flow's detailed placement moves logic cells out of its way and never the clock cell. On run R3 the legalizer
# moved a pad 87 um from its gate copy in the crowded file, where its routed wire cost 0.76 ns. Only clock cells
# and hard blockages count as taken: the flow's legalization then moves logic cells off them.
set clock_rows {}
foreach row [$clock_block getRows] {
  set box [$row getBBox]
  lappend clock_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
}
set clock_taken [dict create]
set clock_spot [dict create]

# Hard placement blockages (the strip that keeps a channel clear) count as taken in every row that they cross; run E3
# put two tree buffers on one.
proc take_blockages {} {
  global clock_block clock_rows clock_taken
  set count 0
  foreach blockage [$clock_block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set row_index -1
    foreach entry $clock_rows {
      incr row_index
      lassign $entry row left bottom right top
      if {$bottom < [$box yMax] && $top > [$box yMin] && $left < [$box xMax] && $right > [$box xMin]} {
        dict set clock_taken $row_index "blockage [incr count]" [list [$box xMin] [$box xMax]]
      }
    }
  }
}
take_blockages

# Cells that the flow has fixed already (the SRAM output buffers) are taken too, since legalization cannot move them.
foreach inst [$clock_block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_index -1
  foreach entry $clock_rows {
    incr row_index
    lassign $entry row left bottom right top
    if {$bottom == [$box yMin] && [$box xMin] >= $left && [$box xMin] < $right} {
      dict set clock_taken $row_index [$inst getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc release_cell {inst} {
  global clock_taken clock_spot
  set name [$inst getName]
  if {[dict exists $clock_spot $name]} {
    dict unset clock_taken [dict get $clock_spot $name] $name
    dict unset clock_spot $name
  }
}

proc take_cell {inst row_index} {
  global clock_taken clock_spot
  set box [$inst getBBox]
  dict set clock_taken $row_index [$inst getName] [list [$box xMin] [$box xMax]]
  dict set clock_spot [$inst getName] $row_index
}

# the free site of a row nearest to want_x, as {distance x}, or nothing
proc row_site {row_index want_x width} {
  global clock_rows clock_taken
  lassign [lindex $clock_rows $row_index] row left bottom right top pitch
  set spans {}
  if {[dict exists $clock_taken $row_index]} {
    set spans [lsort -integer -index 0 [dict values [dict get $clock_taken $row_index]]]
  }
  lappend spans [list $right $right]
  set best {}
  set gap_left $left
  foreach span $spans {
    lassign $span taken_left taken_right
    set first [expr {$left + (($gap_left - $left + $pitch - 1) / $pitch) * $pitch}]
    set last [expr {$left + (($taken_left - $width - $left) / $pitch) * $pitch}]
    if {$last >= $first} {
      set x [expr {$left + round(($want_x - $left) / double($pitch)) * $pitch}]
      set x [expr {min(max($x, $first), $last)}]
      if {$best eq {} || abs($x - $want_x) < [lindex $best 0]} {
        set best [list [expr {abs($x - $want_x)}] $x]
      }
    }
    set gap_left [expr {max($gap_left, $taken_right)}]
  }
  return $best
}

proc place_cell {inst x y {reach_um 40.0}} {
  global clock_rows clock_dbu
  release_cell $inst
  lassign [free_point $x $y] x y
  set want_x [expr {round($x * $clock_dbu)}]
  set want_y [expr {round($y * $clock_dbu)}]
  set width [[$inst getMaster] getWidth]
  set reach [expr {round($reach_um * $clock_dbu)}]
  set best {}
  set row_index -1
  foreach entry $clock_rows {
    incr row_index
    lassign $entry row left bottom right top pitch
    set rise [expr {$want_y < $bottom ? $bottom - $want_y : ($want_y >= $top ? $want_y - $top + 1 : 0)}]
    if {$rise > $reach || $right - $left < $width} {
      continue
    }
    set site [row_site $row_index $want_x $width]
    if {$site eq {}} {
      continue
    }
    lassign $site distance site_x
    if {$distance <= $reach && ($best eq {} || $distance + $rise < [lindex $best 0])} {
      set best [list [expr {$distance + $rise}] $row_index $site_x $bottom [$row getOrient]]
    }
  }
  if {$best eq {}} {
    # the file's rows can be full for 100 um around after legalization
    if {$reach_um < 160.0} {
      place_cell $inst $x $y [expr {$reach_um * 2}]
      return
    }
    utl::error FLW 915 [format "No free site within %.0f um of (%.1f, %.1f) for %s." $reach_um $x $y [$inst getName]]
  }
  lassign $best cost row_index site_x site_y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  take_cell $inst $row_index
}

proc new_net {prefix} {
  global clock_block clock_count
  set net [odb::dbNet_create $clock_block ${prefix}_[incr clock_count]]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {prefix master x y input} {
  global clock_block clock_count
  set inst [odb::dbInst_create $clock_block [[ord::get_db] findMaster $master] ${prefix}_[incr clock_count]]
  place_cell $inst $x $y
  set output [new_net ${prefix}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# A clone keeps the gate's enable and test enable, so it gates exactly like the original.
proc clone_gate {gate x y input} {
  global clock_block clock_count
  set inst [odb::dbInst_create $clock_block [$gate getMaster] clock_gate_clone_[incr clock_count]]
  foreach iterm [$gate getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ne "CLK" && $name ne "GCLK" && [$iterm getNet] ne "NULL"} {
      [$inst findITerm $name] connect [$iterm getNet]
    }
  }
  place_cell $inst $x $y
  set output [new_net clock_gate_net]
  [$inst findITerm CLK] connect $input
  [$inst findITerm GCLK] connect $output
  return $output
}

proc spread {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centroid {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# near-equal counts, cut across the longer side
proc split_items {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [spread $items] width height
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $items] * $first / double($parts))}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_items [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc clusters {items size diameter} {
  lassign [spread $items] width height
  if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $diameter)} {
    return [list $items]
  }
  set found {}
  foreach half [split_items $items 2] {
    lappend found {*}[clusters $half $size $diameter]
  }
  return $found
}

# A cluster buffer drives at most eight leaf buffers: a cluster that needs more leaves is halved until it does not
# (run R5 had ten cluster buffers with 9 to 15 leaves).
# A cluster with pins on both sides of a hard blockage is halved too. The one in the sample stack's back gap lies
# between two SRAMs, so such a cluster's centroid falls on an SRAM or the blockage, its buffer is placed far from it,
# and its far pins lie across both SRAMs. On the spares trial three clusters took bank 1's capture registers from
# both channels: one buffer went 208 um from its centroid, and its pins arrived at up to 3.494 ns (2.291 ns at most
# without spares, run base3).
proc leaf_groups {items} {
  global leaf_size leaf_diameter cluster_diameter
  set groups {}
  foreach cluster [clusters $items [expr {$leaf_size * $leaf_size}] $cluster_diameter] {
    lappend groups {*}[capped_cluster $cluster]
  }
  return $groups
}

proc capped_cluster {cluster} {
  global leaf_size leaf_diameter
  if {[llength [clusters $cluster $leaf_size $leaf_diameter]] <= $leaf_size && ![spans_blockage $cluster]} {
    return [list $cluster]
  }
  set found {}
  foreach half [split_items $cluster 2] {
    lappend found {*}[capped_cluster $half]
  }
  return $found
}

proc spans_blockage {items} {
  global clock_block clock_dbu
  set xs [lmap item $items {expr {round([lindex $item 0] * $clock_dbu)}}]
  set ys [lmap item $items {expr {round([lindex $item 1] * $clock_dbu)}}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach blockage [$clock_block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {($y0 < [$box yMin] && $y1 > [$box yMax] && $x0 < [$box xMax] && $x1 > [$box xMin])
        || ($x0 < [$box xMin] && $x1 > [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin])} {
      return 1
    }
  }
  return 0
}

# clock pins by the chain of gates in front of them
proc collect {net chain} {
  global clock_groups clock_srams
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      collect [[$inst findITerm GCLK] getNet] [concat $chain [list $inst]]
    } elseif {[$master isBlock]} {
      lappend clock_srams [list $chain $iterm]
    } elseif {[$master isSequential]} {
      dict lappend clock_groups $chain $iterm
    } else {
      utl::error FLW 920 "clk_core reaches [$inst getName] ([$master getName]), neither a register nor a clock gate."
    }
  }
}

set root_net [[$clock_block findBTerm clk_core] getNet]
set clock_groups [dict create]
set clock_srams {}
collect $root_net {}
set depth 0
foreach chain [concat [dict keys $clock_groups] [lmap entry $clock_srams {lindex $entry 0}]] {
  set depth [expr {max($depth, [llength $chain])}]
}

# leaf drivers
# One gate's registers can lie 1,000 um apart, so each group of at most 64 clock pins within 300 um gets its own copy
# of its chain of gates, then a cluster buffer that drives leaf buffers of at most eight pins within 100 um each.
# Chains shorter than the deepest start with sg13g2_buf_4 in the gates' place (run R3's sg13g2_buf_1 gave 0.76 ns
# on one long routed wire), so that every pin sits behind the same number of cells.
#
# Late registers: the recorrelation loop runs in one cycle from a lane's select registers, at the file's centre,
# through the file's read multiplexer and back to the lane's bin registers. On run N2's extraction at the slow corner
# it missed by 0.565 ns in lane 5 and kept -0.058 to +0.127 ns in the other lanes, while every path out of the bin
# registers to other registers kept 3.08 ns and every path into them from the sequencer 0.98 ns (hold 0.38 ns). The
# bin registers' clusters, and those of the group carries that ride the ring with the bins, therefore get late_pads
# more sg13g2_buf_4 between their gates and their cluster buffer, so that the gates' enable timing stays as it was
# and only the registers' clock comes later. On N2's routed layout the bin registers' clock arrived at 1.85 to
# 1.98 ns inside a spread of 1.742 to 2.287 ns. The pads do widen the tree stage's own spread (N2's placement, run U2:
# skew 0.497 against 0.340 ns on global-route parasitics); with the lanes beside the file, runs B2 and C1 read 0.478
# and 0.525 ns on their routed layouts, under the 0.6 ns limit (runs/clock_tree.rst).
set late_pads 2
proc is_late {iterm} {
  return [regexp {^g_recorr\[[0-9]+\]\.u_lane/(bin|carry)_[iq]_q\[} [string map {\\ ""} [[$iterm getInst] getName]]]
}
set old_gates {}
set old_nets {}
set leaves {}
set branch_heads [dict create]
set gate_count 0
set late_count 0
dict for {chain pins} $clock_groups {
  foreach gate $chain {
    if {[lsearch -exact $old_gates $gate] < 0} {
      lappend old_gates $gate
      lappend old_nets [[$gate findITerm GCLK] getNet]
    }
  }
  set on_time {}
  set late {}
  foreach iterm $pins {
    if {[is_late $iterm]} {
      lappend late [concat [pin_point $iterm] [list $iterm]]
    } else {
      lappend on_time [concat [pin_point $iterm] [list $iterm]]
    }
  }
  incr late_count [llength $late]
  set groups {}
  foreach items [list $on_time $late] pads [list 0 $late_pads] {
    if {[llength $items]} {
      lappend groups {*}[lmap cluster [leaf_groups $items] {list $cluster $pads}]
    }
  }
  foreach group $groups {
    lassign $group cluster pads
    lassign [centroid $cluster] x y
    set input [new_net clock_leaf_input]
    set net $input
    for {set level [llength $chain]} {$level < $depth} {incr level} {
      set net [new_buffer clock_pad sg13g2_buf_4 $x $y $net]
    }
    foreach gate $chain {
      set net [clone_gate $gate $x $y $net]
      incr gate_count
    }
    set head [lindex [$input getITerms] 0]
    foreach item $cluster {
      dict set branch_heads [string map {\\ ""} [[[lindex $item 2] getInst] getName]] $head
    }
    for {set pad 0} {$pad < $pads} {incr pad} {
      set net [new_buffer clock_pad sg13g2_buf_4 $x $y $net]
    }
    set net [new_buffer clock_cluster sg13g2_buf_8 $x $y $net]
    foreach part [clusters $cluster $leaf_size $leaf_diameter] {
      lassign [centroid $part] part_x part_y
      # A leaf of up to four pins needs no more than sg13g2_buf_4 while they lie near it. On trial T5 a leaf of
      # three pins whose farthest lay 96 um from the pins' centroid along the axes reached that pin at 155.6 ps at
      # typical (limit 150 ps), so a leaf with a pin more than 50 um from the centroid takes sg13g2_buf_8.
      set spread 0.0
      foreach item $part {
        set spread [expr {max($spread, abs([lindex $item 0] - $part_x) + abs([lindex $item 1] - $part_y))}]
      }
      set leaf_master [expr {[llength $part] > 4 || $spread > 50.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      set leaf [new_buffer clock_leaf $leaf_master $part_x $part_y $net]
      foreach item $part {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $leaf
      }
    }
    lappend leaves [list $x $y $input]
  }
}

# SRAM branches
# An SRAM clock pin gets a branch of its own, built like a register cluster's but with one leaf buffer beside the pin.
# It joins the tree at the cluster that holds most of its capture registers, so that its clock follows theirs and not
# that of the registers that happen to lie near the pin. On release 2.1 the tap SRAM shared a cluster and a long leaf
# net, came 0.419 ns after its capture registers and missed its read by 0.062 ns. A branch one stage shorter (no
# cluster buffer) led the capture registers by 0.12 to 0.28 ns at the slow corner, but put the tap and STS SRAMs 0.34
# to 0.37 ns before the registers' mean, and the skew against the late bin registers came to 0.57 to 0.69 ns.
proc capture_registers {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [string map {\\ ""} [$inst getName]]
    } elseif {$levels > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[capture_registers [$output getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $found
}
foreach entry $clock_srams {
  lassign $entry chain iterm
  set sram [[$iterm getInst] getName]
  set heads [dict create]
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach name [lsort -unique [capture_registers [$output getNet] 3]] {
      if {[dict exists $branch_heads $name]} {
        dict incr heads [dict get $branch_heads $name]
      }
    }
  }
  if {[dict size $heads] == 0} {
    utl::error FLW 922 "clk_core: no register captures the read data of $sram."
  }
  set head [lindex [lsort -stride 2 -index 1 -integer -decreasing $heads] 0]
  lassign [pin_point $head] head_x head_y

  foreach gate $chain {
    if {[lsearch -exact $old_gates $gate] < 0} {
      lappend old_gates $gate
      lappend old_nets [[$gate findITerm GCLK] getNet]
    }
  }
  lassign [pin_point $iterm] x y
  set input [new_net clock_leaf_input]
  set net $input
  for {set level [llength $chain]} {$level < $depth} {incr level} {
    set net [new_buffer clock_pad sg13g2_buf_4 $x $y $net]
  }
  foreach gate $chain {
    set net [clone_gate $gate $x $y $net]
    incr gate_count
  }
  set net [new_buffer clock_cluster sg13g2_buf_8 $x $y $net]
  set leaf [new_buffer clock_leaf sg13g2_buf_4 $x $y $net]
  $iterm disconnect
  $iterm connect $leaf
  lappend leaves [list $head_x $head_y $input]
  utl::info FLW 923 [format "clk_core at %s: in the tree at (%.0f, %.0f), the cluster of %d of its capture registers." \
    $sram $head_x $head_y [dict get $heads $head]]
}

# The original gates and their nets now drive nothing.
foreach gate $old_gates {
  odb::dbInst_destroy $gate
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 910 [format "clk_core: %d register and %d SRAM clock pins, %d clusters, %d gates in %d copies." \
  [tcl::mathop::+ {*}[lmap pins [dict values $clock_groups] {llength $pins}]] [llength $clock_srams] [llength $leaves] \
  [llength $old_gates] $gate_count]
utl::info FLW 916 "clk_core: $late_count bin and carry registers behind $late_pads more pads."
if {$late_count == 0} {
  utl::error FLW 917 "clk_core: no bin or carry register matched the late registers' pattern."
}

# tree over the clusters
# Every cluster sits the same number of levels below the root, and each level splits its clusters into near-equal
# counts. Every level gets the largest buffer: on run R3 a lowest-level sg13g2_buf_8 drove 617 um to eight clusters,
# with 0.49 ns slew at its far pin on extracted parasitics.
proc tree {items levels input} {
  global fanout
  if {$levels == 0} {
    foreach item $items {
      set leaf_input [lindex $item 2]
      foreach iterm [$leaf_input getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $leaf_input
    }
    return
  }
  set parts [expr {min($fanout, int(ceil(pow([llength $items], 1.0 / ($levels + 1)) - 1e-9)))}]
  set master sg13g2_buf_16
  foreach group [split_items $items $parts] {
    lassign [centroid $group] x y
    set output [new_buffer clock_tree $master $x $y $input]
    tree $group [expr {$levels - 1}] $output
  }
}

set levels 0
while {pow($fanout, $levels + 1) < [llength $leaves]} {
  incr levels
}
lassign [centroid $leaves] root_x root_y
lassign [free_point $root_x $root_y] root_x root_y

# trunk from the pin to the root of the tree
set pin_box [[lindex [[$clock_block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $clock_dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $clock_dbu}]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set stages [expr {max(1, int(ceil($length / $stage_length)))}]
set net [new_buffer clk_core_trunk sg13g2_buf_16 $pin_x [expr {$pin_y + 10.0}] $root_net]
set trunk_nets [list $net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  # the trunk runs up first, then across
  set distance [expr {$length * $stage / $stages}]
  set rise [expr {abs($root_y - $pin_y)}]
  set y [expr {$pin_y + min($distance, $rise)}]
  set x [expr {$pin_x + ($root_x >= $pin_x ? 1 : -1) * max(0.0, $distance - $rise)}]
  set net [new_buffer clk_core_trunk sg13g2_buf_16 $x $y $net]
  lappend trunk_nets $net
}
tree $leaves $levels $net
utl::info FLW 911 [format "clk_core trunk of %.0f um in %d stages to (%.0f, %.0f), then %d levels over %d clusters." \
  $length $stages $root_x $root_y $levels [llength $leaves]]

# wide wires on the trunk and the tree's levels
# On global-route parasitics of run E3 the nets of the tree's levels lost 0.2 to 0.36 ns each in their wires (Metal2
# and Metal3 hold 2.5 and 1.5 ohm/um, Metal4 and Metal5 0.6 to 0.7). They take double width and spacing, and global
# routing keeps every clock net on Metal4 and Metal5 (flow/route_adjust.tcl).
if {[$clock_block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
}
foreach net [concat $trunk_nets [lmap net [$clock_block getNets] {
  expr {[string match clock_tree_net_* [$net getName]] ? $net : [continue]}
}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# enables
# Each copy of a gate loads its enable and scan_en once more, up to 40 copies on one net, so those nets are
# repaired here before the arrivals are measured. Clock nets are left alone by the repair.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
set repair_flags {}
foreach {variable flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend repair_flags $flag $::env($variable)
  }
}
repair_design {*}$repair_flags

# clock arrivals
# The tree splits by count, not by wire length, so its ends can arrive apart. Cluster arrivals are measured on
# global-route parasitics of the legalized placement, with the flow's route adjustments, and logged. No delay cells
# are added: on run E3 four rounds of padding widened the spread from 1.705-2.060 ns to 1.802-2.339 ns, since the
# delay cells and their wires to the nearest free site cost more than their estimates.
set clock [get_clocks clk_core]
set propagated [get_property $clock is_propagated]
set_propagated_clock $clock
detailed_placement
source [file join [file dirname [info script]] route_adjust.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set arrivals {}
foreach net [get_nets clock_cluster_net_*] {
  set latest 0.0
  foreach leaf_pin [get_pins -of_objects $net -filter "direction == input"] {
    set leaf_output [get_pins -of_objects [get_cells -of_objects $leaf_pin] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction == input"] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  lappend arrivals $latest
}
set sorted [lsort -real $arrivals]
utl::info FLW 919 [format "clk_core clusters on global-route parasitics: first %.3f, 10%% %.3f, median %.3f, 90%% %.3f, last %.3f ns." \
  [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 10}]] [lindex $sorted [expr {[llength $sorted] / 2}]] \
  [lindex $sorted [expr {[llength $sorted] * 9 / 10}]] [lindex $sorted end]]
proc late_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
set register_arrivals {}
dict for {chain pins} $clock_groups {
  lappend register_arrivals {*}[lmap iterm $pins {late_arrival $iterm}]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
foreach entry $clock_srams {
  set iterm [lindex $entry 1]
  set arrival [late_arrival $iterm]
  utl::info FLW 921 [format "clk_core at %s: %.3f ns, %+.3f ns from the registers' mean of %.3f ns." \
    [[$iterm getInst] getName] $arrival [expr {$arrival - $register_mean}] $register_mean]
}
if {!$propagated} {
  unset_propagated_clock $clock
}
check_placement

# hold the tree
# The tree's cells are fixed where they were put (FIRM), and timing repair once copied a gate, so repair leaves them
# alone too. The gate copies stay open to repair, which must buffer their enable nets after global routing (RSZ-3006 otherwise); the flow turns
# gate cloning off instead.
set held 0
foreach inst [$clock_block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clock_(pad|gate_clone|cluster|leaf|tree)|clk_core_trunk)_[0-9]+$} $name]} {
    $inst setPlacementStatus FIRM
    if {![string match clock_gate_clone_* $name]} {
      $inst setDoNotTouch 1
    }
    incr held
  }
}
utl::info FLW 918 "clk_core: $held tree cells held in place."

# tree builder on clk_fe only
# With a net list the tree builder leaves clk_core as built here, and a net behind a clock gate gets a tree only if
# it is named. CTS_ARGS replaces the flow's flags, so they are repeated.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}
set fe_net [[$clock_block findBTerm clk_fe] getNet]
set fe_nets [list [$fe_net getName] {*}[gated_nets $fe_net]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [join $fe_nets " "]]
utl::info FLW 914 "Tree builder on [llength $fe_nets] clk_fe nets."
