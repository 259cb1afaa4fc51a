source [file join [file dirname [info script]] setup.tcl]

load_stage global

# synthesis buffered the high-fan-out nets before placement in trees of BUFx2
# that repair keeps, among them the bank select of each pipe into all 128
# operand multiplexer bits, which set the worst path of the routed slice;
# they are removed so that repair buffers each net for its placement
remove_buffers

# a buffer at each input port that meets logic, in front of its pin: the
# routed slice had cmd0_valid and cmd1_valid driving gates with no buffer
# between. A port that meets only the data and scan inputs of flip-flops
# needs none, the clock port keeps its tree, and scan_en and test_mode are
# buffered as plain nets by the repair: with a BUFx4 put in front of scan_en
# here, the routed slice of trial t3 had 1.6 ns of slew at the scan enables
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk scan_en test_mode}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {!([$master isSequential] && [[$iterm getMTerm] getName] in {D SI})} {
      set logic 1
    }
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

repair_level $setup_margin $utilization_ceiling

# scan inputs are open until the chains are stitched after global placement
check_constraints_complete
report_utilization
report_vt_share
check_supplies
report_stage_timing place
save_stage place
write_placed_views
