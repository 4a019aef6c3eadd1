# Buffers added by placement and repair join the supply nets here.
global_connect

# UNIT REGIONS
# The regions guide global placement only. The detailed placer treats every region as a fence and
# cannot legalize the free cells (repair buffers, the mid-spine register) that sit inside one, so
# the regions go once the cells are spread.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "Released $released unit regions after global placement"
