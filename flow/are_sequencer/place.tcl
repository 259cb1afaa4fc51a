source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
check_constraints_complete

place_level 0.68
report_utilization
check_supplies
report_stage_timing place
save_stage place

# abstract and timing view for the top
write_abstract_lef -bloat_occupied_layers [file join $stage_dir are_sequencer.lef]
write_timing_model -library_name are_sequencer -cell_name are_sequencer [file join $stage_dir are_sequencer.lib]
