# run by sta from the repository root: REVISION=a0 FLAT_OUT=report sta -exit scripts/flat_timing.tcl
set revision [string tolower $::env(REVISION)]
set platform $::env(FLOW_HOME)/platforms/asap7
set top_dir build/are_top/$revision
set sequencer_dir build/are_sequencer/$revision

# libraries: SS cells, register files, and the slice's timing view
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty build/are_slice/$revision/are_slice.lib

# placed netlists, the sequencer as the top's hierarchy
read_verilog $sequencer_dir/place.v
read_verilog $top_dir/place.v
link_design are_top

# placement estimates of each level's wires, written by its placement stage
read_spef $top_dir/place.spef
read_spef -path u_sequencer $sequencer_dir/place.spef

read_sdc constraints/are_top.func.sdc
report_parasitic_annotation -report_unannotated

set out $::env(FLAT_OUT)
set header_starts {}
foreach link {0 1} {
  lappend header_starts [get_pins rx${link}_valid_reg/CLK]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend header_starts [get_pins "rx${link}_flit\\\[$bit\\\]_reg/CLK"]
  }
}
set response_ends [get_pins {link0_rx_credit_reg/D link0_rx_hold_reg/D link1_rx_credit_reg/D link1_rx_hold_reg/D}]
puts "accept-or-hold: [llength $header_starts] header registers, [llength $response_ends] response registers"

# accept or hold: header register through the sequencer to the response register
report_checks -path_delay max -from $header_starts -through [get_pins {u_sequencer/rx*_credit u_sequencer/rx*_hold}] \
  -to $response_ends -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $out
report_checks -path_delay max -from $header_starts -to $response_ends -group_path_count 4 -endpoint_path_count 1 \
  -format end -digits 1 >> $out

# every boundary pin of the sequencer, worst path through it
set boundary {}
foreach pin [get_pins u_sequencer/*] {
  set name [get_full_name $pin]
  if {[string match *core_clk $name]} {
    continue
  }
  set path [find_timing_paths -path_delay max -through $pin]
  if {[llength $path] == 0} {
    continue
  }
  lappend boundary [list [get_property $path slack] $name [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set boundary [lsort -real -index 0 $boundary]
set handle [open $out a]
puts $handle "\nsequencer boundary pins, worst path through each ([llength $boundary] pins), slack in ps"
foreach entry $boundary {
  puts $handle [format "%9.1f %-28s %s -> %s" {*}$entry]
}
close $handle
report_checks -path_delay max -through [get_pins [lindex $boundary 0 1]] -format full_clock_expanded -digits 1 >> $out

puts "flat worst setup slack: [format %.1f [lindex $boundary 0 0]] ps at [lindex $boundary 0 1]"
report_checks -path_delay max -from $header_starts -to $response_ends -format end -digits 1
