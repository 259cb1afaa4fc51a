name,figure,value
are_sequencer-a0,bench_contended_flits_per_link_cycle,0.8064
are_sequencer-a0,bench_flits_per_link_cycle,1
are_sequencer-a0,bench_sum_latency_cycles,7
are_sequencer-a0,cell_area_um2,5229.3
are_sequencer-a0,core_area_um2,8501.3
are_sequencer-a0,die_area_um2,8718.8
are_sequencer-a0,excepted_endpoints,0
are_sequencer-a0,exceptions,4
are_sequencer-a0,hold_slack_ns,0.010013
are_sequencer-a0,period_ns,1.06667
are_sequencer-a0,power_mw,12.617
are_sequencer-a0,setup_slack_ns,0.020846
are_sequencer-a0,synth_cells,38598
are_sequencer-a0,timed_endpoints,17390
are_sequencer-a0,wire_length_um,300720
are_slice-a0,bench_contended_flits_per_link_cycle,0.8064
are_slice-a0,bench_flits_per_link_cycle,1
are_slice-a0,bench_sum_latency_cycles,7
are_slice-a0,cell_area_um2,3959.4
are_slice-a0,core_area_um2,9825.75
are_slice-a0,die_area_um2,10087.6
are_slice-a0,excepted_endpoints,0
are_slice-a0,exceptions,4
are_slice-a0,hold_slack_ns,0.008936
are_slice-a0,period_ns,1.06667
are_slice-a0,power_mw,67.4905
are_slice-a0,setup_slack_ns,0.020639
are_slice-a0,synth_cells,26990
are_slice-a0,timed_endpoints,14588
are_slice-a0,wire_length_um,243105
are_slice-b0,bench_contended_flits_per_link_cycle,0.8111
are_slice-b0,bench_flits_per_link_cycle,1
are_slice-b0,bench_sum_latency_cycles,7
are_slice-b0,cell_area_um2,3893.65
are_slice-b0,core_area_um2,9128.76
are_slice-b0,die_area_um2,9370.2
are_slice-b0,excepted_endpoints,0
are_slice-b0,exceptions,4
are_slice-b0,hold_slack_ns,0.008294
are_slice-b0,period_ns,1.06667
are_slice-b0,power_mw,67.2098
are_slice-b0,setup_slack_ns,0.012324
are_slice-b0,synth_cells,26990
are_slice-b0,timed_endpoints,14526
are_slice-b0,wire_length_um,231672
are_top-a0,bench_contended_flits_per_link_cycle,0.8064
are_top-a0,bench_flits_per_link_cycle,1
are_top-a0,bench_sum_latency_cycles,7
are_top-a0,cell_area_um2,2235.67
are_top-a0,core_area_um2,73654.1
are_top-a0,die_area_um2,74868.3
are_top-a0,excepted_endpoints,4
are_top-a0,exceptions,8
are_top-a0,hold_slack_ns,0.007797
are_top-a0,max_delays_ns,3.199
are_top-a0,period_ns,1.06667
are_top-a0,power_mw,300.508
are_top-a0,setup_slack_ns,-0.088737
are_top-a0,synth_cells,6355
are_top-a0,timed_endpoints,15136
are_top-a0,wire_length_um,460076
