# The detailed placer takes every region as a fence, and the buffers that repair adds inside one join no group.
# Once the cluster is placed, its region is kept only as block properties for the floorplan check: the first box with
# the member count, and every box.
set block [ord::get_db_block]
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
  odb::dbRegion_destroy $region
}
