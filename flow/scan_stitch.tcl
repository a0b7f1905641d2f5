# Chains 0 to 7 shift on clk_core and chain 8 on clk_fe, each ordered by the global placement without pins.
# A chain runs down one half of its strip and back up the other, so both of its ends lie near the scan ports on the north edge.
set block [ord::get_db_block]

source [file join [file dirname [info script]] spare_flops.tcl]

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# down the west half of the strip, up the east half
proc serpentine {flops} {
  set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  set order [lmap entry [lsort -integer -decreasing -index 2 $west] {lindex $entry 0}]
  lappend order {*}[lmap entry [lsort -integer -index 2 $east] {lindex $entry 0}]
  return $order
}

# A synchroniser's first stage may feed only its second stage, so the second stage follows it in the chain.
proc keep_synchronisers {order} {
  set follows [dict create]
  foreach inst $order {
    if {[string match *stage1_q* [$inst getName]]} {
      foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match *stage2_q* [[$load getInst] getName]]} {
          dict set follows $inst [$load getInst]
        }
      }
    }
  }
  set seconds [dict values $follows]
  set result {}
  foreach inst $order {
    if {$inst in $seconds} {
      continue
    }
    lappend result $inst
    if {[dict exists $follows $inst]} {
      lappend result [dict get $follows $inst]
    }
  }
  return $result
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [keep_synchronisers [serpentine $flops]] {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_en holds the chain's output low in functional mode, in place of the RTL's tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output [$port getNet]
  foreach iterm [$output getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [$block findNet scan_en]
  [$gate findITerm X] connect $output
}

set core_flops [scan_flops clk_core]
set fe_flops [scan_flops clk_fe]

# eight strips across clk_core whose counts differ by one at most
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]]
set count [llength $by_x]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  set strip [lrange $by_x $first $last]
  lappend lengths [llength $strip]
  stitch $chain [lmap entry $strip {lindex $entry 0}]
}
stitch 8 $fe_flops

utl::info FLW 903 "Scan chains: $count flops on clk_core in 8 chains of [join [lsort -integer -unique $lengths] { or }],\
  [llength $fe_flops] on clk_fe in one."
