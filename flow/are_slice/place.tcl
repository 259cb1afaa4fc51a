source [file join [file dirname [info script]] setup.tcl]

load_stage global

# synthesis buffered the high-fan-out nets before placement in trees of BUFx2
# that repair keeps, among them the bank select of each pipe into all 128
# operand multiplexer bits, which set the worst path of the routed slice;
# they are removed so that repair buffers each net for its placement. The
# buffers at ports stay, the scan port buffers of the global stage among
# them: with no argument remove_buffers strips every buffer, and it left
# scan_out[0] driven straight from the last flop of its chain
set block [ord::get_db_block]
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

# the instances go as separate arguments: given as one list, remove_buffers
# finds none of them and strips every buffer
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}
set kept {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend kept [$inst getName]
  }
}
puts "place: [llength $synthesis_buffers] synthesis buffers removed, [llength $kept] port buffers kept: $kept"

# a buffer at each input port that meets logic, in front of its pin: the
# routed slice had cmd0_valid and cmd1_valid driving gates with no buffer
# between. A port that meets only buffers or the data and scan inputs of
# flip-flops needs none, the clock port keeps its tree, and scan_en gets its
# tree at the clock stage: with a BUFx4 put in front of scan_en here, the
# routed slice of trial t3 had 1.6 ns of slew at the scan enables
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
    if {!([$master isSequential] && [[$iterm getMTerm] getName] in {D SI}) && ![string match BUF* [$master getName]]} {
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
