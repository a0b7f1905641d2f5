# The detailed placer takes every region as a fence, and the buffers that repair adds inside one join no group.
# Once the cluster is placed, its region is kept only as a block property for the floorplan check.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbStringProperty_create $block "region [$region getName]" \
    "[$box xMin] [$box yMin] [$box xMax] [$box yMax] $members"
  odb::dbRegion_destroy $region
}
