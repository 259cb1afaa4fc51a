source [file join [file dirname [info script]] setup.tcl]

load_stage global

repair_level $setup_margin $utilization_ceiling

# scan inputs are open until the chains are stitched after global placement
check_constraints_complete
report_utilization
report_vt_share
check_supplies
report_stage_timing place

# the partitions' timing views fold in their own internal paths, so the
# paths that end at the top's own registers are reported apart
set own_ends {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match u_slice?/* $name] && ![string match u_sequencer/* $name]} {
    lappend own_ends $pin
  }
}
set report [file join $stage_dir place.own.timing.rpt]
report_checks -path_delay max -to $own_ends -format full_clock_expanded -digits 1 > $report
report_checks -path_delay max -to $own_ends -group_path_count 5 -format end >> $report
report_worst_slack -max -digits 1
puts "own registers: [llength $own_ends] endpoints, see $report"

save_stage place
write_placed_views
