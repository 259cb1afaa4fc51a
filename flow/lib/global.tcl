source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

load_stage pdn

global_place_level $placement_density

report_stage_timing global
save_stage global
