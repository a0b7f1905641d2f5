# HANDOFF_RESULTS=<flow results> HANDOFF_DIR=<views> openroad -exit -no_init -threads 4 scripts/handoff/write_views.tcl

proc fail {message} {
  puts "write_views: FAIL: $message"
  exit 1
}

foreach name {HANDOFF_RESULTS HANDOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb [file normalize $::env(HANDOFF_RESULTS)]/6_final.odb
set out [file normalize $::env(HANDOFF_DIR)]
set block_name sagebrush_red
if {![file readable $odb]} {
  fail "cannot read $odb"
}
file mkdir $out

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $block_name} {
  fail "$odb holds no block $block_name"
}

# abstract LEF
# The default obstructions cover each layer's drawn shapes in merged rectangles (8,193 on run R5, with TopMetal1
# covered whole between its outer straps). -bloat_factor 0 keeps every shape (2.8 million, 121 MB), and
# -bloat_occupied_layers makes one rectangle a layer.
write_abstract_lef $out/$block_name.lef

# netlists
# The logical netlist leaves out only the cells that connect to nothing. Antenna diodes stay in, because they load
# their nets and the SPEF names their pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
write_verilog -remove_cells $physical_only $out/$block_name.v
write_verilog -include_pwr_gnd $out/$block_name.physical.v
puts [format "write_views: %d cells, %d of them physical only (%s)" [llength [$block getInsts]] $removed \
  [join [lsort $physical_only] ", "]]

puts "write_views: PASS"
