source [file join [file dirname [info script]] setup.tcl]

load_stage global

# the scan port buffers stand on the west pins, west of the fence; moved
# into the core, they join the fence around them before legalization
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[string match scan_*_buffer [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {max($x, $core_x)}] $y
  }
}

# Synthesis buffers high-fan-out nets in trees of BUFx2 before placement,
# and repair keeps them: on the netlist of the one-cycle drain pick their
# stages drove up to 32 fF at 210 ps of slew, on the header's fan-out and
# the owed-pair search among others. They are removed, as in the slice, so
# that repair buffers each net for its placement. Buffers at ports stay,
# and the instances go as separate arguments, since remove_buffers with no
# argument or with one list strips every buffer.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}
puts "place: [llength $synthesis_buffers] synthesis buffers removed"

# a BUFx4 at every input pin that reaches logic, so that the top's driver
# sees one known load and the header's fan-out tree starts at the pin; the
# scan inputs have theirs from stitching
set dbu [$block getDbUnitsPerMicron]
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "core_clk"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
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
puts "place: [llength $buffered] input ports buffered"

# a BUFx4 at every output pin that a cell drives: the flow never resizes a
# scan flop, and an SDFHx1 that drove the top's 10 fF and its own wire took
# 200 ps from clock to output and missed the commands' budget by 22 ps. The
# responses (rx0_credit, rx0_hold, rx1_credit, rx1_hold) come from logic,
# which sign-off's electrical check found meeting the pins with no buffer
# on run12
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0 + 1.0), $core_x1 - 1.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0 + 1.0), $core_y1 - 1.0)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_[string map {[ _ ] _} [$bterm getName]]
  lappend buffered [$bterm getName]
}
puts "place: [llength $buffered] output ports buffered"

repair_level $setup_margin $utilization_ceiling

# scan inputs are open until the chains are stitched after global placement
check_constraints_complete
report_utilization
report_vt_share
check_supplies
report_stage_timing place
save_stage place
write_placed_views
