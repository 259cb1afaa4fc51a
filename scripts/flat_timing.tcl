# run by sta from the repository root, one mode and one corner a session (mk/flat.mk)
set start [clock seconds]
set revision $::env(REVISION)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set report $::env(FLAT_REPORT)
set session "$revision $mode $corner"
file delete $report

proc note {args} {
  set handle [open $::report a]
  puts $handle [join $args \n]
  close $handle
}

# exit 2 for a result that can't be judged, exit 1 for a failing one
proc stop {reason} {
  note "" "verdict $::session: ERROR $reason"
  puts "verdict $::session: ERROR $reason"
  exit 2
}

note "flat timing of are_top, revision $revision, mode $mode, corner $corner"

# inputs
set missing {}
foreach level {top sequencer slice} folder [list $::env(FLAT_TOP) $::env(FLAT_SEQUENCER) $::env(FLAT_SLICE)] {
  set netlist($level) [file join $folder $::env(FLAT_NETLIST)]
  set spef($level) [file join $folder $::env(FLAT_SPEF)]
  note [format "  %-10s %s, %s" $level $netlist($level) $spef($level)]
  foreach file [list $netlist($level) $spef($level)] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}
foreach level {sequencer slice} {
  if {[file mtime $netlist($level)] > [file mtime $netlist(top)]} {
    note "  note       the $level netlist is newer than the top's, which may be built on an older view of it"
  }
}

# libraries of this corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# the top with both partitions as its modules
read_verilog $netlist(slice)
read_verilog $netlist(sequencer)
read_verilog $netlist(top)
link_design are_top

set partitions {u_sequencer u_slice0 u_slice1 u_slice2 u_slice3}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to its netlist"
  }
}

# physical cells without a Liberty view are black boxes; one with a signal pin is a missing view
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
foreach reference [dict keys $references] {
  if {[string match are_* $reference] || [llength [get_lib_cells -quiet */$reference]]} {
    continue
  }
  set cells [get_cells -hierarchical -filter "ref_name == $reference" *]
  if {[llength [get_pins -quiet -of_objects $cells]]} {
    stop "$reference has no Liberty view at $corner"
  }
}

# parasitics of each level, the partitions' under their instances
read_spef $spef(top)
read_spef -path u_sequencer $spef(sequencer)
foreach slice {0 1 2 3} {
  read_spef -path u_slice$slice $spef(slice)
}

# at_mean_arrival in the SDC propagates every clock when the tree is built
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  stop "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
read_sdc constraints/are_top.$mode.sdc

# the register files have a typical view only, derated as in the slice's own constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

note "  cells      [llength [get_cells -hierarchical *]] instances, partitions $partitions"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$clocks eq "propagated"} {
    note [format "  clock      %s propagated, mean register arrival %.1f ps" $name [mean_clock_arrival $name]]
  } else {
    note "  clock      $name ideal (FLAT_CLOCKS=ideal, for netlists without a clock tree)"
  }
}
note "  the register files' view is typical only (derated 10%): paths through them are estimates"
puts "flat timing: read in [expr {[clock seconds] - $start}] s"

# parasitic annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
note "" "parasitic annotation" $annotation
if {![string match "Found *" $annotation]} {
  stop "no parasitic annotation report"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "annotation report names $name, which is not a pin"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {[$edges has_next]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
  $edges finish
}
note "loaded drivers without parasitics: [llength $unannotated] (and $unloaded that drive no load)"
foreach name $unannotated {
  note "  $name"
}

# whole design
note "" "whole design (ps)" [format "  %-6s %9s %11s %10s" check WNS TNS failing]
foreach check {setup hold} delay {max min} {
  set wns($check) [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  if {$wns($check) > 1e6} {
    stop "no timed $check path"
  }
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  note [format "  %-6s %9.1f %11.1f %10d" $check $wns($check) $tns [sta::endpoint_violation_count $delay]]
}
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay $delay -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report
}
puts "flat timing: whole design at [expr {[clock seconds] - $start}] s"

# accept or hold: header register, through the sequencer's decision, to the response register
set headers [get_pins {rx*_valid_reg/CLK rx*_flit\[*\]_reg/CLK}]
set decision [get_pins {u_sequencer/rx*_credit u_sequencer/rx*_hold}]
set responses [get_pins {link*_rx_credit_reg/D link*_rx_hold_reg/D}]
note "" "accept or hold, [llength $headers] registers through [llength $decision] sequencer pins to [llength $responses] (ps)"
foreach check {setup hold} delay {max min} {
  set paths [find_timing_paths -path_delay $delay -from $headers -through $decision -to $responses \
    -group_path_count [llength $responses] -endpoint_path_count 1]
  if {![llength $paths]} {
    stop "no $check path of the accept-or-hold path"
  }
  set accept($check) [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set slack [get_property $path slack]
    set accept($check) [expr {min($accept($check), $slack)}]
    note [format "  %-6s %8.1f  %s -> %s" $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach delay {max min} {
  report_checks -path_delay $delay -from $headers -through $decision -to $responses \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report
}

# partition boundary: every pin group of each partition, the worst path through it
proc worst_through {pins delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -through $pins] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

note "" "partition boundary, worst path through each pin group (ps)"
foreach instance $partitions {
  set groups {}
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port ne "core_clk"} {
      dict lappend groups [regsub {\[[0-9]+\]$} $port {}] $pin
    }
  }
  if {![dict size $groups]} {
    stop "$instance has no boundary pins"
  }
  foreach check {setup hold} {
    set boundary($instance,$check) {}
  }
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    set label [format "%s/%s %s, %d" $instance $group [get_property [lindex $pins 0] direction] [llength $pins]]
    foreach check {setup hold} delay {max min} {
      set worst [worst_through $pins $delay]
      if {![llength $worst]} {
        note [format "  %-40s %-6s no timed path" $label $check]
        continue
      }
      note [format "  %-40s %-6s %8.1f  %s -> %s" $label $check {*}$worst]
      if {![llength $boundary($instance,$check)] || [lindex $worst 0] < [lindex $boundary($instance,$check) 0]} {
        set boundary($instance,$check) [list [lindex $worst 0] $group]
      }
    }
  }
}
puts "flat timing: boundary at [expr {[clock seconds] - $start}] s"

# summary and verdict
note "" "summary (ps)"
note [format "  %-28s setup %8.1f  hold %8.1f" "whole design" $wns(setup) $wns(hold)]
note [format "  %-28s setup %8.1f  hold %8.1f" "accept or hold" $accept(setup) $accept(hold)]
foreach instance $partitions {
  set line [format "  %-28s" "boundary of $instance"]
  foreach check {setup hold} {
    if {[llength $boundary($instance,$check)]} {
      append line [format " %s %8.1f (%s)" $check {*}$boundary($instance,$check)]
    } else {
      append line " $check no timed path"
    }
  }
  note $line
}

set failures {}
foreach check {setup hold} {
  if {$wns($check) < 0} {
    lappend failures [format "%s %.1f ps" $check $wns($check)]
  }
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded nets without parasitics"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set figures [format "setup %.1f ps, hold %.1f ps" $wns(setup) $wns(hold)]
if {[llength $failures]} {
  set figures [join $failures {, }]
}
set elapsed [expr {[clock seconds] - $start}]
note "" "run time $elapsed s" "verdict $session: $verdict ($figures; clocks $clocks)"
puts "verdict $session: $verdict ($figures; clocks $clocks) in $elapsed s"
if {[llength $failures]} {
  exit 1
}
