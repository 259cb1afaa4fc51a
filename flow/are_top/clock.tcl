source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]

load_stage_corners place

# the partitions' views carry their insertion delay, which the tree builder
# balances the top's core_clk registers against
build_clock_tree
report_tree clock

# reg_clk is divided from core_clk outside the block and timed with it in
# phase, but its own tree is far shorter; buffers at its root make up the
# difference of the mean arrivals at the slow corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_location [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set net [[$block findBTerm reg_clk] getNet]
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
puts [format "clock: reg_clk arrives %.1f ps before core_clk" $gap]
for {set index 0} {$index < 40 && $gap > 15} {incr index} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set delay [odb::dbInst_create $block $buffer_master "clkbuf_reg_clk_delay_$index"]
  $delay setLocation [$port_location xMin] [expr {[$port_location yMin] - 2000}]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "reg_clk_delay_$index"]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  set net $delayed
  global_connect
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
}
puts [format "clock: %d buffers at the root of reg_clk, which now arrives %.1f ps before core_clk" $index $gap]
detailed_placement

# a hold miss that is left after repair stays in the report; this pass
# takes every level to layout however dirty
estimate_parasitics -placement
if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "repair_timing -hold stopped at its buffer count"
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_supplies
report_utilization
report_vt_share
report_stage_timing clock
report_hold_timing clock
report_tree clock
save_stage clock
