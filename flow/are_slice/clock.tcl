source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]

load_stage_corners place
set_placement_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm core_clk] getNet]

# register files: each pair of clock pins gets a buffer of its own beside it
# before the tree is built, so that the tree builder takes the buffer as one
# sink with the buffer's delay as its insertion delay and balances it with the
# clock gates. Left on the root net, the pins got a macro tree of their own
# that arrived well ahead of the flops.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [odb::dbNet_create $block "clk_macro_$name"]
  $clock setSigType CLOCK
  set box [[$inst findITerm rclk] getBBox]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $clock
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
  set x [expr {[$inst getOrient] eq "R0" ? [$box xMin] - [$buffer_master getWidth] - round(0.5 * $dbu) : [$box xMax] + round(0.5 * $dbu)}]
  $buffer setLocation $x [expr {[$box yMin] - 2 * round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $clock
  puts "clock: $name over [$buffer getName]"
}

# clock gates by region: each gate of the netlist drives registers across the
# whole row (a pipe stage of all four lanes, an egress slot of all 128 bits),
# so its sinks are split into columns of about clock_column um and into the
# north and south halves of the row, and each part gets a copy of the gate
# at the centre of its registers. The tree behind a copy is then one short
# branch, and the port registers along the north and south edges hang on
# gates of their own.
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set columns [expr {max(1, round(($core_x1 - $core_x0) / $clock_column))}]
set column_width [expr {($core_x1 - $core_x0) / $columns}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set parts [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [expr {min($columns - 1, max(0, int(($x / double($dbu) - $core_x0) / $column_width)))}]
    set half [expr {$y / double($dbu) < $middle ? "south" : "north"}]
    dict lappend parts "${column}_$half" [list $iterm $x $y]
  }

  # the largest part keeps the gate
  set largest ""
  dict for {key members} $parts {
    if {$largest eq "" || [llength $members] > [llength [dict get $parts $largest]]} {
      set largest $key
    }
  }
  dict for {key members} $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    if {$key eq $largest} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$key"]
    set net [odb::dbNet_create $block "[$output getName]_$key"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock: [llength $gates] clock gates, $copies copies by region ($columns columns of [format %.1f $column_width] um, two halves)"

# the registers without a gate get a buffer of their own in each region, so
# that every register hangs one cell below the tree's trunk: on the root net
# the rx lane registers along the edges arrived up to 74 ps ahead of the mean
set region_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set parts [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($columns - 1, max(0, int(($x / double($dbu) - $core_x0) / $column_width)))}]
  set half [expr {$y / double($dbu) < $middle ? "south" : "north"}]
  dict lappend parts "${column}_$half" [list $iterm $x $y]
}
dict for {key members} $parts {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $region_master "clkbuf_region_$key"]
  set net [odb::dbNet_create $block "clk_region_$key"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
  $buffer setPlacementStatus PLACED
}
puts "clock: [dict size $parts] region buffers for the registers without a gate"

# scan enable tree by region. scan_en is held by case analysis in both modes,
# so every later repair leaves its nets alone, and the gate copies above added
# their test enables to the placement's buffers: sign-off then read up to
# 650 ps of slew at the gates' SE pins behind one BUFx16f spanning the row. The
# placement's buffers are taken out and the enable is rebuilt as a port
# buffer, a trunk, one buffer for each clock region and leaf buffers of at
# most scan_enable_group pins. test_mode reaches no cell in the slice.
proc scan_enable_sinks {net sinks_name buffers_name} {
  upvar 1 $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      scan_enable_sinks [[$inst findITerm Y] getNet] sinks buffers
    } else {
      lappend sinks $iterm
    }
  }
}

# halves a group of {iterm x y} along its longer side until no part has
# more than size members
proc split_group {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lsort -integer -index 1 $members]
  set ys [lsort -integer -index 2 $members]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_group [lrange $sorted $half end] $size]]
}

proc centre_of {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
}

proc place_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
set sinks {}
set old_buffers {}
scan_enable_sinks $scan_net sinks old_buffers
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

set box [$scan_port getBBox]
set port_x [expr {max([$box xMin], round($core_x0 * $dbu))}]
set port_y [expr {min(max([$box yMin], round(($core_y0 + 1.0) * $dbu)), round(($core_y1 - 1.0) * $dbu))}]
set trunk [place_buffer BUFx16f_ASAP7_75t_R scan_enable_port $scan_net $port_x $port_y]

# the trunk is a chain of repeaters along the middle of the row, one to a
# column: one BUFx16f driving the 16 region buffers across the row gave
# 591 ps of slew at the far ones on the placement's estimate
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {round(($core_x0 + ($column + 0.5) * $column_width) * $dbu)}]
  set trunk [place_buffer BUFx12f_ASAP7_75t_R scan_enable_column_$column $trunk $x [expr {round($middle * $dbu)}]]
  set column_net($column) $trunk
}

set regions [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($columns - 1, max(0, int(($x / double($dbu) - $core_x0) / $column_width)))}]
  set half [expr {$y / double($dbu) < $middle ? "south" : "north"}]
  dict lappend regions "${column}_$half" [list $iterm $x $y]
}
set leaves 0
dict for {key members} $regions {
  set branch [place_buffer BUFx12f_ASAP7_75t_R scan_enable_$key $column_net([lindex [split $key _] 0]) {*}[centre_of $members]]
  set index 0
  foreach group [split_group $members $scan_enable_group] {
    set leaf [place_buffer BUFx4f_ASAP7_75t_R scan_enable_${key}_$index $branch {*}[centre_of $group]]
    foreach member $group {
      [lindex $member 0] connect $leaf
    }
    incr index
    incr leaves
  }
}
puts "clock: scan_en to [llength $sinks] pins over [dict size $regions] region and $leaves leaf buffers, [llength $old_buffers] placement buffers removed"

global_connect
detailed_placement

# tree of RVT buffers with its wires estimated on M5, leaf clusters small
# enough for the clock slew limit, and gated branches balanced by level
set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
join_fences
detailed_placement
report_tree clock

repair_after_tree $setup_margin $hold_margin $utilization_ceiling
check_supplies
report_utilization
report_vt_share
report_stage_timing clock
report_hold_timing clock
report_tree clock
save_stage clock
