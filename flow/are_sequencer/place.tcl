source [file join [file dirname [info script]] setup.tcl]

load_stage pdn

place_level 0.68

# scan inputs are open until the chains are stitched after global placement
check_constraints_complete
report_utilization
check_supplies
report_stage_timing place
save_stage place
write_placed_views
