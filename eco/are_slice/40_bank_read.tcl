# the input cmd1_opsel[1] reaches the read address of bank 1's high register
# file through a chain of hold buffers, and missed setup by 3.0 ps at
# sign-off on run e5 after the change above, where the flow read a little
# more. When the pin's setup on the routed wires is under the level's
# margin, the middle hold buffer of the pin's worst setup path goes to the
# low threshold voltage, which keeps its footprint and wires, as long as the
# pin's hold at the fast corner keeps the level's margin. The path is A0's.
if {$revision ne "a0"} {
  return
}

set address {g_bank[1].u_high.u_macro/raddr_in[5]}
if {[llength [get_pins $address]] != 1} {
  error "eco: $address is not in this netlist"
}

proc pin_slack {pin delay corner} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $delay -corner $corner -format end
  set text [sta::redirect_string_end]
  if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    error "eco: no $delay slack at $pin in the $corner corner"
  }
  return $slack
}

set setup [pin_slack $address max slow]
if {$setup >= $setup_margin} {
  puts [format "eco: %s setup %.1f ps at SS, at or above the margin of %s ps: no change" $address $setup $setup_margin]
  return
}

# the hold buffers of the worst setup path, in path order
set path_end [lindex [find_timing_paths -to $address -path_delay max -corner slow] 0]
if {$path_end eq ""} {
  error "eco: no setup path to $address"
}
set buffers {}
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {[string match hold* $name] && [get_full_name [$inst liberty_cell]] eq "BUFx2_ASAP7_75t_R" && $name ni $buffers} {
    lappend buffers $name
  }
}
if {[llength $buffers] == 0} {
  error [format "eco: setup at %s is %.1f ps, under the margin, and its path has no BUFx2 hold buffer on R to change" $address $setup]
}
set buffer [lindex $buffers [expr {[llength $buffers] / 2}]]
replace_cell [get_cells $buffer] [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
estimate_parasitics -placement
read_routed_parasitics

set hold [pin_slack $address min fast]
set changed [pin_slack $address max slow]
puts [format "eco: %s setup %.1f ps at SS before, %.1f ps after with %s of %d hold buffers on L; hold %.1f ps at FF" \
  $address $setup $changed $buffer [llength $buffers] $hold]
if {$hold < $hold_margin} {
  error "eco: hold at $address would fall to $hold ps, under the margin of $hold_margin ps"
}
