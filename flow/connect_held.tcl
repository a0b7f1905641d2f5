# global_connect skips dont_touch cells, such as the clock hook's, so they are released around it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 913 "Supply pins joined with [llength $held] dont_touch cells released."
