source [file join [file dirname [info script]] setup.tcl]

load_stage global

repair_level $setup_margin $utilization_ceiling

# scan inputs are open until the chains are stitched after global placement
check_constraints_complete
report_utilization
report_vt_share
check_supplies
report_stage_timing place
save_stage place
write_placed_views
