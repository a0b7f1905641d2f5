# shared by the read-back checks, which set check_name first
proc fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[setting CHECK_DIR ""] eq ""} {
  fail "CHECK_DIR names no folder of views"
}
set views [file normalize $::env(CHECK_DIR)]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_LIB_DIR [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# every driver that has a load must be annotated from the SPEF: returns the fault, or nothing
proc annotation_fault {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
    return "cannot read the annotation report of [file tail $spef]"
  }
  # a driver whose net has no load (the tree builder's dummy loads) has nothing to annotate
  set missing 0
  foreach pin [split [string trim $listed] \n] {
    set driver [get_pins -quiet [string trim $pin]]
    if {[llength $driver] != 1} {
      incr missing
      continue
    }
    set net [$driver net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    }
  }
  if {$missing > 0 || $partial > 0} {
    return "[file tail $spef] leaves $missing loaded drivers unannotated and $partial partly annotated"
  }
  return ""
}
