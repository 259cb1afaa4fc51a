source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]

load_stage_corners place

# the fence has done its work once the cells are placed; the tree's and the
# repairs' buffers are placed freely
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  puts "clock: fence [$group getName] released"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

detach_macro_clocks
build_clock_tree
attach_macro_clocks
report_tree clock

repair_after_tree $setup_margin $hold_margin $utilization_ceiling
check_supplies
report_utilization
report_vt_share
report_stage_timing clock
report_hold_timing clock
report_tree clock
save_stage clock
