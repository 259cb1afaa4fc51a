source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root flow lib plan.tcl]

set outline_width $partition_width($revision,$level)
set outline_height $partition_height($revision,are_sequencer)
set routing_layers {M2 M6}

# scan chains by clock port, and the flops that stay out of them
set scan_chains {core_clk {0 1 2}}
set plain_flops {}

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
