source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

build_partition_grid

# register files: straps of their own over each macro, three pairs wider than
# the core's, on the M4 rails and under the M6 straps; the core grid stops at
# the halo, where the rows end. The straps stand at half the core's pitch:
# each via onto a register file's M4 supply pin has one cut in place of two
# (below), and with the straps at the core's pitch those single cuts raised
# the drop on VSS from 0.586% to 0.621% against the slice's share of 0.6%
define_pdn_grid -name macros -macro -default -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing [expr {$power_pitch / 4 - 0.216}] \
  -pitch [expr {$power_pitch / 2}] -offset 0.27
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# the grid's vias onto the register files' M4 supply pins stand alone in the
# stream with an M4 enclosure as tall as the pin, 0.096 um, an even multiple
# of M4's minimum width, which the deck's M4.W.3 forbids
# (flow/lib/pin_vias.tcl)
source [file join $flow_root flow lib pin_vias.tcl]
set replaced [odd_pin_vias]
if {$replaced == 0} {
  error "pdn: no macro grid via onto a register file's M4 supply pin was found"
}
puts "pdn: $replaced vias onto the register files' M4 supply pins have one cut in an enclosure of three M4 widths"
check_supplies

save_stage pdn
