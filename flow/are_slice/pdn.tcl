source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

build_partition_grid

# register files: straps of their own over each macro, three pairs wider than
# the core's, on the M4 rails and under the M6 straps; the core grid stops at
# the halo, where the rows end
define_pdn_grid -name macros -macro -default -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.864 -pitch $power_pitch -offset 0.27
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies

save_stage pdn
