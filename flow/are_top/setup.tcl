source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root flow lib plan.tcl]

set outline_width $die_width($revision)
set outline_height $die_height
set routing_layers {M2 M7}
