source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

build_partition_grid
pdngen
check_supplies

save_stage pdn
