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

# accept or hold: header registers at the top pins, through the decision, to
# the response registers at the top pins
set header [get_ports {rx*_valid rx*_hdr[*]}]
set_input_delay {*}$core -max 135 $header
set_input_delay {*}$core -min 0 $header
set decision [get_ports {rx*_credit rx*_hold}]
set_output_delay {*}$core -max 85 $decision
set_output_delay {*}$core -min 0 $decision

# registered boundary: configuration, egress credits, barrier, reset and scan
set registered_in [get_ports {core_rst cfg_* tx*_credit barrier_arrive scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 694 $registered_in
set_input_delay {*}$core -min 0 $registered_in

# slice commands, straight from the decision register, so the slices can
# take most of the cycle to address their register files
set commands [get_ports {cmd* park_* drain_entry[*]}]
set_output_delay {*}$core -max 834 $commands
set_output_delay {*}$core -min 0 $commands

# registered boundary: egress headers, events, status and scan
set registered_out [get_ports {tx*_valid tx*_hdr[*] ev_* st_* barrier_done scan_out[*]}]
set_output_delay {*}$core -max 694 $registered_out
set_output_delay {*}$core -min 0 $registered_out
