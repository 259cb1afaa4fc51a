source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

# the last engineering change if the level has one, else the routed design
set source_stage $::env(FINAL_FROM)
set ::clock_tree_built 1
load_stage_corners $source_stage
puts "final: from $source_stage.odb"

fill_rows
check_supplies

# database and DEF are written before extraction, which drops the router's
# patches
save_stage final
write_def [file join $stage_dir final.def]
write_verilog [file join $stage_dir final.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $stage_dir final.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# the port budgets count from the mean clock arrival on the extracted wires,
# as at sign-off, so the constraints are read again and the wires after them
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing final
report_hold_timing final
report_tree final
report_utilization
report_vt_share
