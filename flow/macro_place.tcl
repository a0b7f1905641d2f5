# hooks are sourced inside a procedure
global core_left core_bottom

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMs by master, so that the placement follows no hierarchy
proc srams {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc sram_height {name} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]
}

proc sram_width {name} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
}

# Every SRAM has its pins on its south edge in R0, so MX turns them to the north.
# Corners go on the site and row grid of the core.
proc place_sram {name x y orientation} {
  global core_left core_bottom
  set x [expr {$core_left + floor(($x - $core_left) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / 3.78 + 1e-6) * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  return [list $x $y]
}

# sample stack in the south-east corner
# Two facing pairs, each around an 80 um channel that carries its read data and one write bus out of the west mouth.
set channel 80.0
set back_gap 20.0
set banks [srams RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $banks] != 4} {
  utl::error FLW 901 "Expected four sample banks, found [llength $banks]."
}
set bank_height [sram_height [lindex $banks 0]]
set stack_left [expr {$core_right - [sram_width [lindex $banks 0]]}]
proc row_above {y} {
  global core_bottom
  return [expr {$core_bottom + ceil(($y - $core_bottom) / 3.78 - 1e-6) * 3.78}]
}
set y $core_bottom
set tops {}
foreach bank $banks orientation {MX R0 MX R0} gap [list $channel $back_gap $channel 0.0] {
  lassign [place_sram $bank $stack_left $y $orientation] x bottom
  set top [expr {$bottom + $bank_height}]
  lappend tops $top
  set y [row_above [expr {$top + $gap}]]
}
set gap_bottom [lindex $tops 1]
set stack_top [lindex $tops 3]

# The gap between the pairs' backs has no pins near it, so it takes no cells.
set dbu [$block getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {round($stack_left * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round(($gap_bottom + $back_gap) * $dbu)}]

# The sample store alone fills the two channels, so that no other logic needs a way across the banks.
set channels [odb::dbRegion_create $block sample_channels]
$channels setRegionType EXCLUSIVE
foreach pair {0 2} {
  set bottom [expr {[lindex $tops $pair] + 4.0}]
  set top [expr {[lindex $tops $pair] + $channel - 4.0}]
  odb::dbBox_create $channels [expr {round($stack_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
}
set store [odb::dbGroup_create $channels sample_channels]
foreach inst [$block getInsts] {
  if {[string match u_sample_store* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $store addInst $inst
  }
}

# Global routing overflowed at the channels' west mouths, so soft blockages keep them clear of cells there.
foreach pair {0 2} {
  set bottom [expr {[lindex $tops $pair] - 10.0}]
  set top [expr {[lindex $tops $pair] + $channel + 10.0}]
  set mouth [odb::dbBlockage_create $block [expr {round(($stack_left - 60.0) * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($stack_left + 20.0) * $dbu)}] [expr {round($top * $dbu)}]]
  $mouth setSoft
}

# tap and polarity SRAMs on the west edge, facing one channel
set polarity [srams RM_IHPSG13_1P_256x16_c2_bm_bist]
set taps [srams RM_IHPSG13_1P_256x32_c2_bm_bist]
set polarity_bottom [expr {$core_top - [sram_height $polarity]}]
set taps_bottom [expr {$polarity_bottom - $channel - [sram_height $taps]}]
place_sram $polarity $core_left $polarity_bottom R0
place_sram $taps $core_left $taps_bottom MX

# residual file and recorrelation cluster
# The cluster takes a rectangle along the north edge, from 20 um east of the tap SRAM to the core's east edge and down
# to 20 um above the stack. Sized at 65% (450 um tall, 1,261 um wide), it was too small for the placer's 0.62 target:
# it packed the cluster at 0.76, could not inflate the congested cells and reverted its routability pass, and the
# detailed route's violations then all lay in the file (run C0).
#
# The rectangle is cut into three inclusive regions across its width: lanes 0 to 3 in the west, the file in the
# middle and lanes 4 to 7 in the east, each as wide as its cells' share of the cluster's area. With one region for
# the whole cluster (run N2) the file filled its east half and the lanes its west half, so that every read crossed
# the file from its centre and came back west to the lane, through eight wire buffers on N2's worst path (lane 5,
# runs/correlation.rst); beside the file each lane is at most one strip's width from it. The placer takes a
# region as its bounding box, so each is a rectangle.
#
# Each region's width follows its cells' area as synthesized, with the file's weighted by how much more repair grows
# it. On run M3 (global route of 95b7397) the cells inside the file's region grew by 44% from global placement to
# global route (176,895 to 254,949 um2) and those of the lanes' regions by 18% and 16%, so the file ended at 89% of
# its region and the lanes at about 71%, and every violation left by the detailed router's later iterations lay in
# the file's read multiplexers (Metal2 spacing and shorts). Weighted by 1.44 / 1.17, the file's region is as full as
# the lanes' once repair is done.
set file_growth 1.23
proc cluster_part {name} {
  if {[string match u_residual_file* $name]} {
    return file
  }
  if {[regexp {^g_recorr\\?\[([0-9]+)\\?\]} $name -> lane]} {
    return [expr {$lane < 4 ? "lanes_west" : "lanes_east"}]
  }
  return {}
}
set cluster_area 0.0
set weighted_area 0.0
set part_members [dict create lanes_west {} file {} lanes_east {}]
set part_area [dict create lanes_west 0.0 file 0.0 lanes_east 0.0]
foreach inst [$block getInsts] {
  set part [cluster_part [$inst getName]]
  if {$part ne {}} {
    dict lappend part_members $part $inst
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set part_area $part [expr {[dict get $part_area $part] + $area}]
    set cluster_area [expr {$cluster_area + $area}]
    set weight [expr {$part eq "file" ? $file_growth : 1.0}]
    set weighted_area [expr {$weighted_area + $weight * $area}]
  }
}
set region_left [expr {$core_left + [sram_width $taps] + 20.0}]
set region_bottom [row_above [expr {$stack_top + 20.0}]]
set cluster_width [expr {$core_right - $region_left}]
set cluster_height [expr {$core_top - $region_bottom}]
set members 0
set x $region_left
foreach part {lanes_west file lanes_east} {
  if {[llength [dict get $part_members $part]] == 0} {
    utl::error FLW 906 "The cluster's $part has no cells."
  }
  if {$part eq "lanes_east"} {
    set right $core_right
  } else {
    set weight [expr {$part eq "file" ? $file_growth : 1.0}]
    set right [expr {$core_left + round(($x + $cluster_width * $weight * [dict get $part_area $part] / $weighted_area \
      - $core_left) / 0.48) * 0.48}]
  }
  set region [odb::dbRegion_create $block cluster_$part]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region cluster_$part]
  foreach inst [dict get $part_members $part] {
    $group addInst $inst
  }
  incr members [llength [dict get $part_members $part]]
  utl::info FLW 905 [format "Cluster %s: %d cells, %.0f to %.0f um, %.0f%% dense." $part \
    [llength [dict get $part_members $part]] $x $right \
    [expr {100.0 * [dict get $part_area $part] / (($right - $x) * $cluster_height)}]]
  set x $right
}
utl::info FLW 902 [format "Cluster regions: %d cells, %.0f um2 of cells, %.0f x %.0f um, %.0f%% dense." \
  $members $cluster_area $cluster_width $cluster_height \
  [expr {100.0 * $cluster_area / ($cluster_width * $cluster_height)}]]
