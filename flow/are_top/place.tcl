source [file join [file dirname [info script]] setup.tcl]

load_stage global

# M7 is kept off a band over each partition's west pin column, so that the
# top's nets reach those pins along M6 from the west strip. Nets that run on
# M7 over the slices (park_valid, park_entry[3] and park_entry[5] from the
# sequencer) dropped onto M6 east of their pin's window in the partition's
# obstruction, which the abstract opens only to two M6 pitches east of the
# pins: 8 shorts at x = 21.86 to 21.99 um in the top built on slice e7, and
# routing those nets again in the change round left them. The router took
# M7 tracks just east of the window, so the band reaches eight M7 pitches
# (0.512 um) east of it, where a drop would cross far more obstruction than
# the way in from the strip along the pin's own track
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6_pitch [[$tech findLayer M6] getPitch]
set m7_layer [$tech findLayer M7]
set m7_pitch [$m7_layer getPitch]
foreach part [$block getInsts] {
  set master [$part getMaster]
  if {![$master isBlock]} {
    continue
  }
  set reach 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] == 0} {
          set reach [expr {max($reach, [$box xMax])}]
        }
      }
    }
  }
  if {$reach == 0} {
    continue
  }
  set box [$part getBBox]
  set east [expr {[$box xMin] + $reach + 2 * $m6_pitch + 8 * $m7_pitch}]
  odb::dbObstruction_create $block $m7_layer [$box xMin] [$box yMin] $east [$box yMax]
  puts [format "place: M7 kept off %s from x %.3f to %.3f um" [$part getName] \
    [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {$east / double([$block getDbUnitsPerMicron])}]]
}

# global placement can leave a cell over a partition, where no row is
# within the legalizer's reach (B0: link1_tx_flit[413]_reg at 46.3, 45.1 um
# over slice 3), so such a cell is first put beside the partition's west
# edge at the same height
set block [ord::get_db_block]
set moved 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  set box [$part getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setLocation [expr {[$box xMin] - 2 * [[$inst getMaster] getWidth]}] $y
      puts "place: [$inst getName] moved out of [$part getName]"
      incr moved
    }
  }
}
puts "place: $moved cells moved out of the partitions"

# a buffer at each input port that meets logic, in front of its pin: the
# third pass's sign-off run found 23 input ports of the top (axi_awvalid,
# link0_rx_valid, link1_rx_valid, link1_tx_credit, reg_rst_n and others)
# driving gates with no buffer between (runs/signoff/are_top-a0.rst). The
# clock ports keep their trees, and a port that meets only buffers or the
# data and scan inputs of flip-flops needs none
set dbu [$block getDbUnitsPerMicron]
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      continue
    }
    if {[$master isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
      continue
    }
    set logic 1
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0 + 1.0), $core_x1 - 1.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0 + 1.0), $core_y1 - 1.0)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_[string map {[ _ ] _} [$bterm getName]]
  lappend buffered [$bterm getName]
}
puts "place: [llength $buffered] input ports buffered: $buffered"

# a buffer behind each output port that a partition drives, in front of its
# pin: the chains of the sequencer and the slices reached scan_out[0] to
# scan_out[10] with no cell of the top between
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0 + 1.0), $core_x1 - 1.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0 + 1.0), $core_y1 - 1.0)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_[string map {[ _ ] _} [$bterm getName]]
  lappend buffered [$bterm getName]
}
puts "place: [llength $buffered] output ports buffered: $buffered"

# a port buffer whose net reaches a partition pin far along the west edge
# (scan_in[9] on the north edge to slice 3's scan_in[0], 330 um) gets
# repeaters every 100 um down the west strip: the wire ran over the
# partitions, where repair could place no buffer, with 779 ps of slew at the
# pin and 258 ps of wire delay
set repeater_x [expr {$strip_east - 3.0}]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} {
    continue
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set part ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set part $iterm
      }
    }
    if {$part eq "" || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$inst getLocation] buffer_x buffer_y
    set part_y [expr {[[$part getBBox] yMin] / double($dbu)}]
    set from_y [expr {$pin eq "Y" ? $buffer_y / double($dbu) : $part_y}]
    set to_y [expr {$pin eq "Y" ? $part_y : $buffer_y / double($dbu)}]
    set count [expr {int(abs($to_y - $from_y) / 100.0)}]
    for {set index 1} {$index <= $count} {incr index} {
      set y [expr {$from_y + ($to_y - $from_y) * $index / ($count + 1.0)}]
      set name repeater_[string map {port_buffer_ {}} [$inst getName]]_$index
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] -location [list $repeater_x $y] -buffer_name $name
      # the name gets a number appended, so the new net is found from the far end
      set net [expr {$pin eq "Y" ? [$part getNet] : [[$inst findITerm A] getNet]}]
      incr repeaters
    }
  }
}
puts "place: $repeaters repeaters down the west strip on port nets to the partitions"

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
