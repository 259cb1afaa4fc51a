source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]

load_stage_corners place

# the fence has done its work once the cells are placed; the tree's and the
# repairs' buffers are placed freely
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  puts "clock: fence [$group getName] released"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The tree builder hangs the flag rows' clock gates on a tree of their own,
# which in the first layout of the owed-line RTL reached them about 200 ps
# before the flops (110 to 419 ps of latency at the global route), so that
# the gates' enables missed by 288 ps. The gates are taken off before the
# tree is built, and afterwards each group of eight, by height, gets a BUFx8
# driven from the net that feeds the leaf buffer of the nearest ungated flop,
# as the register files do, so that the gates are clocked with the flops.
# Put straight on the nearest leaf nets, 72 gates landed on one BUFx8.
set block [ord::get_db_block]
set gate_clocks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
      lappend gate_clocks [list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $iterm]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $gate_clocks] clock gates taken off the tree"

detach_macro_clocks
build_clock_tree
attach_macro_clocks

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated_net $net]} {
    continue
  }
  lappend leaves [concat [$inst getLocation] [list [[[$driver getInst] findITerm A] getNet]]]
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set gate_clocks [lsort -integer -index 0 $gate_clocks]
set used [dict create]
for {set first 0} {$first < [llength $gate_clocks]} {incr first 8} {
  set group [lrange $gate_clocks $first [expr {$first + 7}]]
  set x 0
  set y 0
  foreach gate $group {
    set y [expr {$y + [lindex $gate 0]}]
    set x [expr {$x + [lindex $gate 1]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]

  # no feeding net takes more than two of these buffers
  set best ""
  set distance -1
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= 2} {
      continue
    }
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < 0 || $length < $distance} {
      set distance $length
      set best $net
    }
  }
  dict incr used [$best getName]
  set index [expr {$first / 8}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_gates_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set clock [odb::dbNet_create $block clk_gates_$index]
  $clock setSigType CLOCK
  [$buffer findITerm Y] connect $clock
  foreach gate $group {
    [lindex $gate 2] connect $clock
  }
}
puts "clock: [llength $gate_clocks] clock gates on [dict size $used] nets that feed leaf buffers"
global_connect
detailed_placement
estimate_parasitics -placement
report_tree clock

repair_after_tree $setup_margin $hold_margin $utilization_ceiling
check_supplies
report_utilization
report_vt_share
report_stage_timing clock
report_hold_timing clock
report_tree clock
save_stage clock
