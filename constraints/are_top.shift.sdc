# times in ps, capacitance in fF

# clocks
# one 100 MHz shift clock enters on both clock ports; every chain stays in
# one of them
create_clock -name shift_clk -period 10000 [get_ports {core_clk reg_clk}]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_en is 1 in shift, so every scan flop takes its scan input and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in shift, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clk]

# every data pin, 30% of the shift period
set data_in [all_inputs -no_clocks]
set_input_delay {*}$shift -max 3000 $data_in
set_input_delay {*}$shift -min 0 $data_in
set_output_delay {*}$shift -max 3000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
