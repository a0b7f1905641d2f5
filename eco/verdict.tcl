# Release 2.1 on release 2.0's routed database: the window's verdict as the flag and two complement copies, word 0
# bits 7:5 of the result stream. Sourced by flow/eco_place.tcl, which provides the eco:: procedures.

# state code bits as the flops hold them
# Synthesis maps the state bits that reset to 1 onto reset-to-0 flops with the value inverted, so those flops hold
# the complement of the bit.
proc state_bit {bit} {
  set flop [eco::register "u_energy.state_q\[$bit\]"]
  set inverted [string match {*_PN1*} [$flop getName]]
  return [list [eco::pin_net $flop Q] $inverted]
}

proc gate {master name args} {
  set cell [eco::cell $master $name]
  foreach {pin net} $args {
    eco::connect $cell $pin $net
  }
  return $cell
}

set state {}
foreach bit {0 1 2 3 4 5} {
  lappend state [state_bit $bit]
}

# second comparator and state decode, copied from the resynthesised netlist
# The copy reads the state bits through inverters of its own where the flops hold the complement, so that no gate
# is shared with the flag's decode.
set ports [dict create]
foreach bit {0 1 2 3 4 5} {
  lassign [lindex $state $bit] net inverted
  if {$inverted} {
    set true_net [eco::net u_energy.u_copy_compare.state_$bit]
    gate sg13g2_inv_1 u_energy.u_copy_compare.state_inverter_$bit A [eco::load_net $net 1] Y $true_net
    dict set ports "state\[$bit\]" $true_net
  } else {
    dict set ports "state\[$bit\]" $net
  }
}
dict set ports tag_valid [eco::pin_net [eco::register "u_energy.tag_valid_q\[4\]"] Q]
dict set ports tag_power [eco::pin_net [eco::register "u_energy.tag_power_q\[4\]"] Q]
for {set bit 0} {$bit < 44} {incr bit} {
  dict set ports "energy\[$bit\]" [eco::pin_net [eco::register "u_energy.sum_q\[$bit\]"] Q]
}
set zero [eco::tie low u_energy.u_copy_compare.threshold_tie]
for {set bit 0} {$bit < 46} {incr bit} {
  if {$bit < 6} {
    dict set ports "threshold\[$bit\]" $zero
  } else {
    dict set ports "threshold\[$bit\]" [eco::pin_net [eco::register "u_energy.product_q\[[expr {$bit - 6}]\]"] Q]
  }
}
set copy_start [eco::net u_energy.copy_start]
set copy_above [eco::net u_energy.copy_above]
dict set ports start $copy_start
dict set ports above $copy_above
set compare_list $::env(ECO_DIR)/copy_compare.txt
puts [exec python3 $::env(ECO_MODULE) $::env(ECO_SYNTH) {red_energy_compare$sagebrush_red.u_energy.u_copy_compare} \
  $compare_list]
eco::copy_module $compare_list u_energy.u_copy_compare $ports

# complement copies
# Each is a scan flop on the flag's clock leaf, set to 1 when the pass starts and cleared by the copy's compare.
# The flop takes a _reg suffix, since a Verilog netlist cannot give an instance and a net one name.
set flag [eco::register u_energy.flag_q]
set clock [eco::pin_net $flag CLK]
set copies {}
foreach name {flag_n1_q flag_n2_q} {
  set flop [eco::cell sg13g2_sdfrbpq_1 "u_energy.${name}_reg"]
  set q [eco::net "u_energy.$name"]
  set hold [eco::net u_energy.${name}_hold]
  set next [eco::net u_energy.${name}_next]
  gate sg13g2_nor2b_1 u_energy.${name}_hold_gate A $copy_above B_N $q Y $hold
  gate sg13g2_or2_1 u_energy.${name}_next_gate A $hold B $copy_start X $next
  eco::connect $flop D $next
  eco::connect $flop Q $q
  eco::connect $flop CLK $clock
  eco::connect $flop RESET_B [eco::tie high u_energy.${name}_reset_tie]
  lappend copies $flop $q
}
if {[eco::fanout $clock] > $eco::max_fanout} {
  utl::error FLW 992 "ECO: the flag's clock leaf [$clock getName] drives [eco::fanout $clock] pins."
}

# flag
# Its old next state held the flag through a bin tag of 0. Of the three inputs of its last gate, the two that do
# not read the flag give (bin valid and above threshold) from release 2.0's comparator, which the new next state
# keeps.
set flag_next [eco::pin_net $flag D]
set last [[eco::driver $flag_next] getInst]
set above_terms {}
foreach iterm [$last getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set reads_flag 0
    set source [[eco::driver [$iterm getNet]] getInst]
    foreach input [$source getITerms] {
      if {[$input getNet] eq [eco::pin_net $flag Q]} {
        set reads_flag 1
      }
    }
    if {!$reads_flag} {
      lappend above_terms [$iterm getNet]
    }
  }
}
if {[llength $above_terms] != 2 || [[$last getMaster] getName] ne "sg13g2_nand3_1"} {
  utl::error FLW 993 "ECO: the flag's next state is not the nand3 of release 2.0 ([[$last getMaster] getName])."
}

# the flag's own decode, on the flops' values: q5 q2 q1 hold the complement
# each bit's net takes as many loads as the decode below gives it
set q {}
foreach {bit uses} {0 2 1 3 2 3 3 3 4 3 5 2} {
  lappend q [eco::load_net [lindex $state $bit 0] $uses]
}
lassign $q q0 q1 q2 q3 q4 q5
foreach bit {1 2 5} {
  if {![lindex $state $bit 1]} {
    utl::error FLW 994 "ECO: state bit $bit is not held inverted, which the flag's decode assumes."
  }
}
set prefix u_energy.flag_decode
foreach name {power_high power_low start read_high read_low drain_high drain_low middle_n compare compare_n take hold next} {
  set $name [eco::net $prefix.$name]
}
# power 010101: q5 q4 q1 q0 high, q3 q2 low
gate sg13g2_and4_1 $prefix.power_high_gate A $q5 B $q4 C $q1 D $q0 X $power_high
gate sg13g2_nor2_1 $prefix.power_low_gate A $q3 B $q2 Y $power_low
gate sg13g2_and2_1 $prefix.start_gate A $power_high B $power_low X $start
# read 110011 and drain 101101: q5 low and q0 high in both, then q4 q2 high with q3 q1 low, or the reverse
gate sg13g2_and2_1 $prefix.read_high_gate A $q4 B $q2 X $read_high
gate sg13g2_nor2_1 $prefix.read_low_gate A $q3 B $q1 Y $read_low
gate sg13g2_and2_1 $prefix.drain_high_gate A $q3 B $q1 X $drain_high
gate sg13g2_nor2_1 $prefix.drain_low_gate A $q4 B $q2 Y $drain_low
gate sg13g2_a22oi_1 $prefix.middle_gate A1 $read_high A2 $read_low B1 $drain_high B2 $drain_low Y $middle_n
gate sg13g2_nand2_1 $prefix.compare_gate A [lindex $above_terms 0] B [lindex $above_terms 1] Y $compare
gate sg13g2_nand2_1 $prefix.compare_n_gate A $q0 B $compare Y $compare_n
gate sg13g2_nor3_1 $prefix.take_gate A $q5 B $compare_n C $middle_n Y $take
gate sg13g2_nor2_1 $prefix.hold_gate A [eco::pin_net $flag Q] B $take Y $hold
gate sg13g2_nor2_1 $prefix.next_gate A $hold B $start Y $next
eco::connect $flag D $next

# word 0 bits 6:5
# Both result flops load 0 with the packet in release 2.0; the new term adds the copy, gated by the forced result,
# while the packet loads.
set forced_n ""
foreach iterm [eco::loads [eco::pin_net $flag Q]] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_nand2b_1" && [[$iterm getMTerm] getName] eq "A_N"} {
    set forced_n [eco::pin_net [$iterm getInst] B]
  }
}
if {$forced_n eq ""} {
  utl::error FLW 995 "ECO: no result flag gate on the flag's output."
}
foreach {bit copy} [list 6 [lindex $copies 1] 5 [lindex $copies 3]] {
  set result [eco::register "u_result_port.result_data\[$bit\]"]
  set old_next [eco::pin_net $result D]
  set old_gate [[eco::driver $old_next] getInst]
  if {[[$old_gate getMaster] getName] ne "sg13g2_nor2_1"} {
    utl::error FLW 996 "ECO: result bit $bit's next state is not the nor2 of release 2.0."
  }
  # the nor2's input from a buffer is the packet load
  set load_net ""
  foreach pin {A B} {
    set source [[eco::driver [eco::pin_net $old_gate $pin]] getInst]
    if {[string match sg13g2_buf* [[$source getMaster] getName]]} {
      set load_net [eco::pin_net $old_gate $pin]
    }
  }
  if {$load_net eq ""} {
    utl::error FLW 997 "ECO: no packet load on result bit $bit."
  }
  set copy_bit [eco::net u_result_port.flag_n_$bit]
  set next [eco::net u_result_port.result_next_$bit]
  gate sg13g2_and2_1 u_result_port.flag_n_gate_$bit A [eco::load_net $forced_n 1] B $copy X $copy_bit
  gate sg13g2_a21o_1 u_result_port.result_next_gate_$bit A1 [eco::load_net $load_net 1] A2 $copy_bit B1 $old_next \
    X $next
  eco::connect $result D $next
}

# scan: each copy on another clk_core chain, the shortest first, with the flag's scan enable
set chains [eco::chains 8]
set used {}
lassign [$flag getLocation] flag_x flag_y
foreach {flop q} $copies {
  eco::connect $flop SCE [eco::load_net [eco::pin_net $flag SCE] 1]
  lappend used [eco::stitch $flop chains $flag_x $flag_y $used]
}
