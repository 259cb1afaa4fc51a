source [file join [file dirname [info script]] setup.tcl]

load_stage place

# clock wires on M5 and up: the kit's clock estimate of 51 ohm/um is well
# above M5's 19
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable

# the port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
check_supplies

report_stage_timing clock
report_worst_slack -min -digits 1
report_clock_skew -digits 1
save_stage clock
