# The detailed placer takes every region as a fence, and the buffers that repair adds inside one join no group.
# Once the cluster is placed, its regions are kept only as block properties for the floorplan check: for each, the
# first box with the member count, and every box; and for the cluster as a whole (every region named cluster_*), the
# bounding box with the member count, and every box.
set block [ord::get_db_block]
set cluster_members 0
set cluster_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set boxes {}
  foreach b [$region getBoundaries] {
    lappend boxes [$b xMin] [$b yMin] [$b xMax] [$b yMax]
  }
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbStringProperty_create $block "region [$region getName]" \
    "[$box xMin] [$box yMin] [$box xMax] [$box yMax] $members"
  odb::dbStringProperty_create $block "region [$region getName] boxes" $boxes
  if {[string match cluster_* [$region getName]]} {
    incr cluster_members $members
    lappend cluster_boxes {*}$boxes
  }
  odb::dbRegion_destroy $region
}
if {[llength $cluster_boxes]} {
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $cluster_boxes {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  odb::dbStringProperty_create $block "region cluster" [join [list [tcl::mathfunc::min {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $cluster_members]]
  odb::dbStringProperty_create $block "region cluster boxes" $cluster_boxes
}
