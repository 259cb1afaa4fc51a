# procedures of the stages from the clock tree on, shared by the three levels

# slow corner for setup and fast corner for hold, each with its own views
proc read_corner_libs {} {
  global platform flow_root revision
  define_corners slow fast
  set lib_dir $platform/lib/NLDM
  foreach corner {slow fast} tag {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach part {are_slice are_sequencer} {
      set view [view_file $part _$tag.lib]
      if {[file exists $view]} {
        read_liberty -corner $corner $view
      }
    }
  }
}

proc load_stage_corners {stage} {
  global stage_dir
  read_corner_libs
  read_db [file join $stage_dir $stage.odb]
  set_parasitics
  read_constraints
}

# the port budgets count from the mean clock arrival, which the constraints
# take when they are read, so once the tree is built they are read on the
# stage's estimate and the estimate is made again after them, in the order
# of the final stage: read before any wire, the reference register arrived
# 16 ps before sign-off's and every input path read 16 ps better
proc read_constraints_on {estimate} {
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
}

# register file clock pins are taken off the tree before it is built, since
# the tree builder gives macros a tree of their own that arrives well ahead
# of the flops; each register file then gets a buffer of its own beside its
# clock pins, on the net that drives the leaf buffer of the nearest ungated
# flop, so that it is clocked with the flops
proc detach_macro_clocks {} {
  global macro_clocks
  set macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend macro_clocks $iterm
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $macro_clocks] register file clock pins taken off the tree"
}

# a clock net reached from the clock port over buffers alone, with no clock
# gate on the way
proc ungated_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc attach_macro_clocks {} {
  global macro_clocks
  if {[llength $macro_clocks] == 0} {
    return
  }
  set block [ord::get_db_block]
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
  if {[llength $leaves] == 0} {
    error "clock: no buffered leaf net for the register files"
  }

  # two clock pins and their wire are about 50 fF, which a BUFx4 drove with
  # 200 ps of slew at SS
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set macros [dict create]
  foreach iterm $macro_clocks {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  dict for {name iterms} $macros {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance -1
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < 0 || $length < $distance} {
        set distance $length
        set best $net
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
    $buffer setLocation [expr {$x - [$buffer_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set clock [odb::dbNet_create $block "clk_macro_$name"]
    $clock setSigType CLOCK
    [$buffer findITerm Y] connect $clock
    foreach iterm $iterms {
      $iterm connect $clock
    }
    puts "clock: $name on [$best getName] over [$buffer getName]"
  }
  global_connect
  detailed_placement
}

# tree of RVT buffers with its wires estimated on M5
proc build_clock_tree {} {
  set_placement_cells
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets
  join_fences
  detailed_placement
}

# the port budgets count from the built tree, so the constraints are read
# again before the repair
proc repair_after_tree {setup_margin hold_margin max_utilization} {
  set ::clock_tree_built 1
  read_constraints_on -placement
  repair_timing_within $setup_margin $hold_margin $max_utilization
  join_fences
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
}

# setup repair stops at the level's utilization ceiling; hold repair does
# not, since a hold miss fails at every clock period
proc repair_timing_within {setup_margin hold_margin max_utilization} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization} message]} {
    if {![string match *RSZ-0025* $message]} {
      error $message
    }
    puts "repair_timing -setup stopped at the utilization ceiling of $max_utilization%"
  }
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}

proc report_hold_timing {stage} {
  global stage_dir
  set report [file join $stage_dir $stage.hold.rpt]
  report_checks -path_delay min -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  puts "hold at $stage:"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

proc report_tree {stage} {
  global stage_dir
  report_clock_skew -digits 1 > [file join $stage_dir $stage.skew.rpt]
  report_clock_skew -digits 1
  report_clock_min_period
}

# global route on the level's layers, derated by a quarter unless the level
# sets its own adjustments; the top keeps a third of its M7 tracks out of the
# grid at the floorplan, so the router sees two in three
proc route_globally {} {
  global routing_layers stage_dir
  set bottom [lindex $routing_layers 0]
  set top [lindex $routing_layers 1]
  set_routing_layers -signal $bottom-$top -clock M4-$top
  set adjustments [list $bottom-$top 0.25]
  if {[info exists ::routing_adjustments]} {
    set adjustments $::routing_adjustments
  }
  foreach {layers adjustment} $adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  # the tree's double-spaced root nets are routed by the default rule: the
  # router otherwise gives up their rule one net at a time, each after a full
  # round of congestion iterations
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  set iterations 15
  if {[info exists ::congestion_iterations]} {
    set iterations $::congestion_iterations
  }
  with_blocks_as_cells {
    global_route -congestion_iterations $iterations -allow_congestion -verbose \
      -congestion_report_file [file join $stage_dir congestion.rpt]
  }
}

# FastRoute takes a hardened block's obstruction on one layer as blocking the
# layer above as well: with the partitions' M6 obstruction the top kept
# 484,409 of its 1,343,285 M7 resources, and the lane wires went to M3. A
# level that names blocks in global_route_cells has them typed as cells while
# the global router and the repairs that reroute incrementally run, so that
# the router blocks only the obstruction's own layer. They are blocks again
# before legalization, the detailed router and the database, which keep each
# abstract as it stands. Calls may nest
proc with_blocks_as_cells {script} {
  set masters {}
  if {[info exists ::global_route_cells] && ![info exists ::blocks_as_cells]} {
    set ::blocks_as_cells 1
    foreach name $::global_route_cells {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL" || ![$master isBlock]} {
        error "global route: $name is not a block"
      }
      lappend masters $master [$master getType]
      $master setType CORE
    }
  }
  catch {uplevel 1 $script} message options
  foreach {master type} $masters {
    $master setType $type
  }
  if {[llength $masters] > 0} {
    unset ::blocks_as_cells
  }
  return -options $options $message
}

# vertical tracks at each hardened block's west edge, for the detailed router
# alone: a via on a track within reach of the edge puts its horizontal
# enclosure within the spacing of the block's obstruction, which the router
# takes as a wide shape (a VIA23 on the last M3 track west of slices 0 and 1
# ended 0.013 um from the M2 obstruction, a VIA67 on the last M7 track reached
# 0.011 um into slice 2's M6 obstruction). Those tracks are blocked along the
# block's height by an obstruction of one wire's width, which keeps the next
# track at the layer's own spacing from it; M4 and M6 pins are reached along
# their tracks. They are put in just before the detailed route, since they
# concern where a via lands, which the global router does not decide
proc via_reach {vertical horizontal} {
  set reach 0
  foreach via [[ord::get_db_tech] getVias] {
    set layers [lmap box [$via getBoxes] {$box getTechLayer}]
    if {$vertical ni $layers || $horizontal ni $layers} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $horizontal} {
        set reach [expr {max($reach, -[$box xMin], [$box xMax])}]
      }
    }
  }
  set wide [expr {10 * [$horizontal getPitch]}]
  return [expr {$reach + [$horizontal getSpacing $wide $wide]}]
}

# the same for a horizontal track: how far a via on it reaches north or south
# on its vertical layer, with that layer's spacing to a wide shape
proc via_reach_along {horizontal vertical} {
  set reach 0
  foreach via [[ord::get_db_tech] getVias] {
    set layers [lmap box [$via getBoxes] {$box getTechLayer}]
    if {$vertical ni $layers || $horizontal ni $layers} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $vertical} {
        set reach [expr {max($reach, -[$box yMin], [$box yMax])}]
      }
    }
  }
  set wide [expr {10 * [$vertical getPitch]}]
  return [expr {$reach + [$vertical getSpacing $wide $wide]}]
}

proc block_edge_tracks {} {
  global routing_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set names {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  set names [lrange $names [lsearch $names [lindex $routing_layers 0]] [lsearch $names [lindex $routing_layers 1]]]
  set blocked 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    set layer [$tech findLayer [lindex $names $index]]
    if {[$layer getDirection] ne "VERTICAL"} {
      continue
    }
    set reach 0
    foreach neighbour [list [lindex $names [expr {$index - 1}]] [lindex $names [expr {$index + 1}]]] {
      if {$neighbour ne ""} {
        set reach [expr {max($reach, [via_reach $layer [$tech findLayer $neighbour]])}]
      }
    }
    set half [expr {[$layer getWidth] / 2}]
    set tracks [[$block findTrackGrid $layer] getGridX]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach x $tracks {
        if {$x < [$box xMin] && $x + $reach > [$box xMin]} {
          odb::dbObstruction_create $block $layer [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
          incr blocked
        }
      }
    }
  }
  puts "route: $blocked tracks at the hardened blocks' west edges blocked"

  # south and north edges
  # A via on the horizontal track just outside a block's south or north edge
  # put its vertical layer's enclosure 0.013 um from the block's obstruction
  # (VIA23 under u_slice1 at y 148.595 um), so those tracks are blocked along
  # the block's width as well
  set blocked 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    set layer [$tech findLayer [lindex $names $index]]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set reach 0
    foreach neighbour [list [lindex $names [expr {$index - 1}]] [lindex $names [expr {$index + 1}]]] {
      if {$neighbour ne ""} {
        set reach [expr {max($reach, [via_reach_along $layer [$tech findLayer $neighbour]])}]
      }
    }
    set half [expr {[$layer getWidth] / 2}]
    set tracks [[$block findTrackGrid $layer] getGridY]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach y $tracks {
        if {($y < [$box yMin] && $y + $reach > [$box yMin]) || ($y > [$box yMax] && $y - $reach < [$box yMax])} {
          odb::dbObstruction_create $block $layer [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]
          incr blocked
        }
      }
    }
  }
  puts "route: $blocked tracks at the hardened blocks' south and north edges blocked"

  # pin windows
  # The abstracts open their M6 obstruction two pitches round every west-edge
  # pin so that the global router keeps M6 capacity at the edge. Inside such
  # a window only the pin's own track is legal, because the tracks beside it
  # lie 0.064 um or less from the window's edge, under the 0.072 um kept from
  # a wide shape. The detailed router still took them for other nets' M7 to
  # M6 vias, so after the global route each of those tracks is blocked across
  # the window, with a wire-wide strip that keeps the pin's own track legal
  set m6 [$tech findLayer M6]
  set clearance [expr {2 * [$m6 getPitch]}]
  set half [expr {[$m6 getWidth] / 2}]
  set rows [[$block findTrackGrid $m6] getGridY]
  set closed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set edge [[$inst getBBox] xMin]
    set windows {}
    set centres {}
    set column $edge
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {[$box getTechLayer] getName}]]
      set box [$iterm getBBox]
      if {$layers ne "M6" || [$box xMin] != $edge} {
        continue
      }
      lappend windows [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      set column [expr {max($column, [$box xMax] + $clearance)}]
    }
    foreach y $rows {
      if {$y in $centres} {
        continue
      }
      foreach window $windows {
        lassign $window bottom top
        if {$y - $half >= $bottom && $y + $half <= $top} {
          odb::dbObstruction_create $block $m6 $edge [expr {$y - $half}] $column [expr {$y + $half}]
          incr closed
          break
        }
      }
    }
  }
  puts "route: $closed M6 tracks in the partitions' pin windows blocked"
}

# a level may bound the router's iterations, and is then left with the
# markers of the last one
proc route_in_detail {} {
  global routing_layers stage_dir
  set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
  set command [list detailed_route -output_drc [file join $stage_dir route.drc.rpt] \
    -save_guide_updates -verbose 1]
  if {[info exists ::route_iterations]} {
    lappend command -droute_end_iter $::route_iterations
  }
  {*}$command
}

proc fill_rows {} {
  # fill only, in each threshold voltage's own cells so that every row keeps
  # its implant: decap cells put in after routing can break spacing to wires
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
}
