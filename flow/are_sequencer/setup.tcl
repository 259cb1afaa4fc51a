source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root flow lib plan.tcl]

set outline_width $partition_width($revision,$level)
set outline_height $partition_height($revision,are_sequencer)
set routing_layers {M2 M6}

# scan chains by clock port, and the flops that stay out of them
set scan_chains {core_clk {0 1 2}}
set plain_flops {}

# the estimates are scaled to this level's extraction: on the routed run of
# the RTL of 07887d3 (run record *Sequencer: estimates scaled to the
# extraction*) the extraction of the 4,954 nets over 4 fF read a median 1.21
# times the global route's estimated capacitance and 1.09 times its
# resistance, so that the global route's -9.5 ps became -106.2 ps on the
# routed wires
set rc_scale {1.21 1.09}

# slew, load and setup are repaired once more on the global route of the
# repaired placement: with the scaled estimates, the repair's own route read
# -12.7 ps and the fresh route of its placement -44.5 ps (run11), on a flag
# row's flop whose output net the fresh route made 19.8 fF long
set repair_after_reroute 1
set reroute_design_margin 10

# placement and repair: target density, setup and hold margins (ps) and
# utilization ceiling (%)
set placement_density 0.68
set setup_margin 20
set hold_margin 10
set utilization_ceiling 62

# the tags' compare and read muxes crowd a column of the core at 27 pins per
# um2, where the global route ran out of tracks, so the placer spreads them
set placement_routability 1

# the decision and command registers launch into wires of up to 60 um, and
# an SDFHx1 took 145 ps from clock to output on a flag row's 6.7 fF, so
# repair may size the scan flops
set scan_flop_sizing 1

# hold is repaired on the global route in both modes, so that the detailed
# route starts from a placement whose hold is met: run8 left -7.9 ps on flag
# row scan inputs after the setup repair had swapped their flops to SLVT
set groute_hold 1
set groute_shift_hold 1
