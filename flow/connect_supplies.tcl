# Buffers, gates and scan cells added since the power grid are joined to VDD and VSS by the grid's own rules, the
# dont_touch ones too (the input pin buffers, flow/port_buffers.tcl): global_connect skips dont_touch cells, so they
# are released around it. Without this the CI flow's floorplan check found the 121 input pin buffers' 242 supply
# pins unconnected on the placed database; the clock tree stage joined them later.
source [file join [file dirname [info script]] connect_held.tcl]

# Every SRAM output buffer stays beside its pin, and repair neither moves nor removes it: the tap and polarity SRAMs'
# 48 on top-level nets, and the sample banks' 256, whose names carry their wrapper's hierarchy
# (u_sample_store/sram_output_*), so they are matched by the name's last part.
set held 0
set held_banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|/)sram_output_[0-9]+$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr held
    if {[string match u_sample_store/* [$inst getName]]} {
      incr held_banks
    }
  }
}
utl::info FLW 931 "$held SRAM output buffers held in place, $held_banks of them the sample banks'."
