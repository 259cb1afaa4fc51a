# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 1066.667 [get_ports core_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# test controls
# scan_en is 0 in function, so the functional D input of every scan flop is timed
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in function, as at the top
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# slice commands: the line and entry numbers address the register files in
# the cycle they arrive, so the sequencer sends them straight from its
# decision register and the top wires take the rest
set commands [get_ports {cmd* park_* drain_entry[*]}]
set_input_delay {*}$core -max 450 $commands
set_input_delay {*}$core -min 0 $commands

# registered boundary: lanes from the top pin registers, reset and scan
set registered_in [get_ports {rx*_lanes[*] core_rst scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 694 $registered_in
set_input_delay {*}$core -min 0 $registered_in

# registered boundary: egress lanes to the top pin registers, scan
set_output_delay {*}$core -max 694 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
