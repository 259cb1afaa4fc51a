source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root flow lib plan.tcl]

set outline_width $partition_width($revision,$level)
set outline_height $partition_height($revision,are_slice)
set routing_layers {M2 M6}

# scan chains by clock port, and the flops that stay out of them
set scan_chains {core_clk {0 1}}
set plain_flops {}

# placement and repair: target density, setup and hold margins (ps) and
# utilization ceiling (%). B0 keeps the specification's 56%; A0, which
# starts at 50%, stood at 56.1% after the tree's hold buffers, so that
# repair on the global route stopped at once at a ceiling of 56% and left
# setup at -594.4 ps (runs/route/fourth_pass.rst): A0 repairs up to 62%
set placement_density 0.62
set setup_margin 20
set hold_margin 10
set utilization_ceiling [expr {$revision eq "b0" ? 56 : 62}]

# slew and load margin (%) of the routed repair
set slew_margin 10

# clock tree: width of a clock gate's region (um), leaf clusters, and the
# transition on clock nets at SS (ps) that keeps the clock pins under 60 ps
# at TT
set clock_column 24.0
set clock_cluster_size 16
set clock_cluster_diameter 16
set clock_slew 80

# scan enable tree: pins behind each leaf buffer
set scan_enable_group 24

# hold is repaired on the global route too, so that the detailed route starts
# from a placement whose hold is met
set groute_hold 1
set repair_after_reroute 1
