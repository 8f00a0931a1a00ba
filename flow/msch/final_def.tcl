# hand-off DEF of the routed top
# The spine units' placement regions steer placement only. They are left out of the hand-off DEF, because
# OpenROAD's check_placement stops on them with a range error instead of giving a verdict.
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_def $::env(STAGE_DEF)
