# Buffers, gates and scan cells added since the power grid are joined to VDD and VSS by the grid's own rules.
global_connect

# The SRAM output buffers on top-level nets (the tap and polarity SRAMs' 48) stay beside their pins, and repair
# neither moves nor removes them. The sample banks' buffers carry their wrapper's hierarchy in their names and are
# left free.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_output_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 931 "$held SRAM output buffers held in place."
