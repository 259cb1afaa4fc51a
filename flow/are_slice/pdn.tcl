source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

build_partition_grid

# register files: their M4 rails meet the M5 straps
define_pdn_grid -name macros -macro -default -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies

save_stage pdn
