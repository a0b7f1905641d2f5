# Crowded Metal2 slows detailed routing most, so global routing leaves more of it free than of the layers above.
# With 0.65 on Metal2 and 0.5 on Metal3 the file and lane cluster overflowed after the tree by about 4,000 and did
# not converge; these values route it with none.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
# Metal4 keeps a tenth in reserve for the detailed router's pin escapes and the tree's double-width nets; Metal5,
# which carries every clock net and the file's long wires, keeps none. With 0.15 and 0.05 run R5's global route
# overflowed by 118 over the file (30 on Metal4, 88 on Metal5), and by none with 0.10 and none. A region adjustment
# cannot add capacity there: it only takes more away, and on Metal5 it wrapped the layer's resources to 9.3 million.
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0

# The file's read multiplexers crowd Metal2 with pin access, and the detailed route's shorts lay there. Over the
# file's cells (2% to 98% of their positions each way) Metal2 loses another 0.55 of its capacity, so that global
# routing takes the file's wires up to Metal4.
set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_residual_file* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set low [expr {int($count * 0.02)}]
set high [expr {int($count * 0.98)}]
set file_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
utl::info FLW 904 "File box for the Metal2 adjustment: $file_box um."
set_global_routing_region_adjustment $file_box -layer Metal2 -adjustment 0.55

# Clock nets keep to Metal4 and Metal5, whose resistance is a quarter of Metal2's: on run E3 the clock tree's
# level nets lost up to 0.36 ns each in wires routed low.
set_routing_layers -clock Metal4-Metal5
