source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]

load_stage_corners place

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
