# hold endpoints of one mode for the second change round of the top
# (eco/are_top/trial/20_partition_pins.tcl), in a session of its own: the
# changed database is timed on the placement's estimate with the route's
# extraction read over it, the partitions' arcs derated early to 0.90, and
# the endpoints under the hold margin whose worst early path starts in a
# partition, or in shift at an input port under twice the margin, are
# listed with their hold and setup slack. Flat timing read func's input
# paths within hold, and shift's scan_in[13] at -4.7 ps where this session
# reads +19.4 ps
source [file join [file dirname [info script]] .. .. .. .. flow are_top setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set mode $::env(ECO_HOLD_MODE)
set ::env(SDC) [file join $flow_root constraints are_top.$mode.sdc]
set ::clock_tree_built 1
load_stage_corners $::env(ECO_HOLD_STAGE)
proc read_wires {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_ROUTE_SPEF)
  }
}
set_propagated_clock [all_clocks]
read_wires
read_constraints
set_propagated_clock [all_clocks]
read_wires

set partitions [get_cells {u_sequencer u_slice0 u_slice1 u_slice2 u_slice3}]
if {[llength $partitions] != 5} {
  error "eco: [llength $partitions] partitions found, not 5"
}
set_timing_derate -early -cell_delay 0.90 $partitions
set inputs [lmap port [all_inputs] {get_full_name $port}]
set listed {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {2 * $hold_margin}]] {
  set start [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  set from_partition [regexp {^u_(slice\d|sequencer)/} $start]
  set from_input [expr {$mode eq "shift" && $start in $inputs}]
  if {($from_partition && $slack < $hold_margin) || ($from_input && $slack < 2 * $hold_margin)} {
    lappend listed [list [get_property $path_end endpoint] $slack $start]
  }
}
set handle [open $::env(ECO_HOLD_LIST) w]
puts $handle "hold list $mode"
foreach item $listed {
  lassign $item pin slack start
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack eq "" || $setup_slack > 1e6} {
    set setup_slack 1e6
  }
  puts $handle [list [get_full_name $pin] [format %.1f $slack] [format %.1f $setup_slack] $start]
}
close $handle
puts "eco: $mode: [llength $listed] endpoints listed, worst hold [format %.1f [sta::worst_slack -min]] ps with the partitions derated"
