source [file join [file dirname [info script]] setup.tcl]

load_stage global

# the scan port buffers stand on the west pins, west of the fence; moved
# into the core, they join the fence around them before legalization
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[string match scan_*_buffer [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {max($x, $core_x)}] $y
  }
}

repair_level $setup_margin $utilization_ceiling

# scan inputs are open until the chains are stitched after global placement
check_constraints_complete
report_utilization
report_vt_share
check_supplies
report_stage_timing place
save_stage place
write_placed_views
