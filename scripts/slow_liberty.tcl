# slow corner Liberty of the cells and of every SRAM in the loaded database, for the scripts that set option() and
# define fail
set libraries [list $option(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend libraries $option(SRAM_LIB_DIR)/[$master getName]_slow_1p08V_125C.lib
    }
  }
}
foreach library [lsort -unique $libraries] {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}
