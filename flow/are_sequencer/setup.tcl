source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root flow lib plan.tcl]

set outline_width $partition_width($revision)
set outline_height $partition_height($revision,are_sequencer)
set routing_layers {M2 M6}
