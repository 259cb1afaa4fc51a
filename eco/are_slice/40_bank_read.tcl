# the input cmd1_opsel[1] reaches the read address of bank 1's high register
# file through three hold buffers and missed setup by 3.0 ps at sign-off
# after the buffer above. The middle hold buffer goes to the low threshold
# voltage, which keeps its footprint and wires, as long as the pin's hold at
# the fast corner keeps the level's margin. The path is A0's.
if {$revision ne "a0"} {
  return
}

set address {g_bank[1].u_high.u_macro/raddr_in[5]}
set buffer [$block findInst hold12463]
if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"
    || [llength [get_pins $address]] != 1} {
  error "eco: hold12463 (BUFx2, R) or $address is not in this netlist"
}
replace_cell [get_cells hold12463] [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
estimate_parasitics -placement
read_routed_parasitics

proc pin_slack {pin delay corner} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $delay -corner $corner -format end
  set text [sta::redirect_string_end]
  if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    error "eco: no $delay slack at $pin in the $corner corner"
  }
  return $slack
}
set hold [pin_slack $address min fast]
set setup [pin_slack $address max slow]
puts [format "eco: %s hold %.1f ps at FF, setup %.1f ps at SS with hold12463 on L" $address $hold $setup]
if {$hold < $hold_margin} {
  error "eco: hold at $address would fall to $hold ps, under the margin of $hold_margin ps"
}
