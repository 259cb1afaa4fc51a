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
# tree is built, and afterwards each group of eight, by height, gets a BUFx8.
# Its clock comes from the net that feeds the branch buffer above the leaf
# buffers, so that the gate buffer and the gate stand in the place of the
# branch and the leaf buffer. Hung one level lower, beside the leaf buffers,
# the 768 gated flops were clocked 80 ps after the others (369 against
# 288 ps at the clock stage of run6), which pulled the mean arrival that the
# port budgets count from up to 306 ps and cost every path out of a flag row
# that much.
set block [ord::get_db_block]
set gate_clocks {}

# an ICGx1 drives its row's clock pins with 66.2 ps of slew at TT on the
# routed run10, over the 60 ps limit; the next size takes 0.054 um more
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "clock: $sized clock gates sized from ICGx1 to ICGx2"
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

# branch buffers: those that drive the leaf buffers of ungated flops
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]] || ![ungated_net $net]} {
    continue
  }
  set branch [[[$leaf getInst] findITerm A] getNet]
  set branch_driver [$branch getFirstOutput]
  if {$branch_driver eq "NULL" || ![string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
    continue
  }
  set branch_inst [$branch_driver getInst]
  set feed [[$branch_inst findITerm A] getNet]
  if {$feed eq "NULL" || [llength [$feed getBTerms]] > 0} {
    continue
  }
  dict set branches [$branch_inst getName] [concat [$branch_inst getLocation] [list $feed]]
}
if {[dict size $branches] == 0} {
  error "clock: no branch buffer above the leaf buffers"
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
  dict for {name branch} $branches {
    lassign $branch branch_x branch_y net
    if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= 2} {
      continue
    }
    set length [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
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
puts "clock: [llength $gate_clocks] clock gates on [dict size $used] nets that feed branch buffers"
global_connect
detailed_placement
estimate_parasitics -placement
report_tree clock

# useful skew: a register that misses as the capture of a path, while the
# paths that it launches keep their slack, gets a buffer on its own clock
# pin, ahead of timing repair. Its clock stays within 35 ps after the mean
# arrival, below the port registers' limit of 53.3 ps, with room for the
# routes, and the paths that it launches keep the same 60 ps that the
# captures are brought to, since the global route reads about 50 ps worse
# than the placement's estimate
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set skew_target 60
set skew_after_mean 35
set skew_master BUFx2_ASAP7_75t_R
set skewed {}
for {set round 0} {$round < 2} {incr round} {
  set mean [mean_clock_arrival core_clk slow]
  lassign [::clock_arrival::measure core_clk] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  # endpoints first: a later search frees the path ends of an earlier one
  set misses {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max $skew_target] {
    set pin_name [get_full_name [get_property $end endpoint]]
    if {[regexp {^(.*)/D$} $pin_name -> inst_name]} {
      lappend misses [list $inst_name [get_property $end slack]]
    }
  }
  set chosen {}
  foreach miss $misses {
    lassign $miss inst_name slack
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $latency $inst_name/CLK]} {
      continue
    }
    set launched [find_timing_paths -path_delay max -corner slow -from [get_pins $inst_name/CLK]]
    if {[llength $launched] == 0} {
      continue
    }
    set launch_slack [get_property [lindex $launched 0] slack]
    set wanted [expr {min($skew_target - $slack, $launch_slack - $skew_target,
      $mean + $skew_after_mean - [dict get $latency $inst_name/CLK])}]
    if {$wanted >= 20} {
      lappend chosen [list $inst $wanted]
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach entry $chosen {
    lassign $entry inst wanted
    set clock_pin [$inst findITerm CLK]
    # the buffer and its net take different names: with one name for both,
    # the netlist declared a wire and a cell of the same name, which stopped
    # the flattening of sign-off's drop analysis and left the nets without
    # parasitics in its parasitics check (run12)
    set tag skew_${round}_[string map {[ _ ] _ . _} [$inst getName]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $skew_master -net [[$clock_pin getNet] getName] -load_pins [list [$inst getName]/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $tag -net_name ${tag}_clk
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    lappend skewed [format "%s %.0f" [$inst getName] $wanted]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "clock: useful skew round $round, [llength $chosen] registers clocked one buffer later"
}
foreach entry $skewed {
  puts "clock: skew buffer on $entry ps wanted"
}

# the tree stays as built through the later repairs: the setup repair of the
# global route in run6 swapped eight of its buffers to SLVT, which moved
# branches by up to 40 ps and made the hold misses on the flag rows' scan
# inputs
set kept 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "clock: $kept clock buffers kept from repair"

repair_after_tree $setup_margin $hold_margin $utilization_ceiling
check_supplies
report_utilization
report_vt_share
report_stage_timing clock
report_hold_timing clock
report_tree clock
save_stage clock
