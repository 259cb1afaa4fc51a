# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 1066.667 [get_ports core_clk]
# reg_clk is divided from core_clk outside the block and rises with every
# second core_clk edge, so both are timed together in phase
create_clock -name reg_clk -period 2133.333 -waveform {0 1066.667} [get_ports reg_clk]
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
# test_mode is 0 in function, so the resets come from their synchronizers
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {link*_ready link*_rx_credit link*_rx_hold link*_tx_valid link*_tx_flit[*]}]
set_load 10 [get_ports {barrier_done axi_*ready axi_bvalid axi_bresp[*] axi_rvalid axi_rdata[*] axi_rresp[*] irq scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# link data and valid
set link_in [get_ports {link*_rx_valid link*_rx_flit[*]}]
set_input_delay {*}$core -max 427 $link_in
set_input_delay {*}$core -min 0 $link_in
set link_out [get_ports {link*_ready link*_tx_valid link*_tx_flit[*]}]
set_output_delay {*}$core -max 427 $link_out
set_output_delay {*}$core -min 0 $link_out

# link credits, accept and hold
set credit_in [get_ports {link*_tx_credit}]
set_input_delay {*}$core -max 480 $credit_in
set_input_delay {*}$core -min 0 $credit_in
set credit_out [get_ports {link*_rx_credit link*_rx_hold}]
set_output_delay {*}$core -max 480 $credit_out
set_output_delay {*}$core -min 0 $credit_out

# barrier sideband
set_input_delay {*}$core -max 587 [get_ports barrier_arrive]
set_input_delay {*}$core -min 0 [get_ports barrier_arrive]
set_output_delay {*}$core -max 587 [get_ports barrier_done]
set_output_delay {*}$core -min 0 [get_ports barrier_done]

# register port
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$reg -max 1070 $axi_in
set_input_delay {*}$reg -min 0 $axi_in
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_output_delay {*}$reg -max 1070 $axi_out
set_output_delay {*}$reg -min 0 $axi_out

# scan ports, half a core cycle
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 534 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 534 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# the raw resets are asynchronous and reach only the first stage of their
# two-stage synchronizer; each keeps its port budget of half its clock's
# cycle outside, is bounded to one cycle of that clock from the pin, and has
# no hold check. The bound keeps the clock latencies: the input delay counts
# from the mean arrival and so carries a register's latency, which a bound
# that ignored latency would set against the synchronizer's none. It ends
# at the first stage, since the bypass gate behind the pin is held by
# test_mode and has no clock to count from.
set_input_delay {*}$core -max 534 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_max_delay 1066 -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1_n_reg/D]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$reg -max 1067 [get_ports reg_rst_n]
set_input_delay {*}$reg -min 0 [get_ports reg_rst_n]
set_max_delay 2133 -from [get_ports reg_rst_n] -to [get_pins u_reg_reset_sync.stage1_n_reg/D]
set_false_path -hold -from [get_ports reg_rst_n]
