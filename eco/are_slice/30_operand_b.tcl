# operand b bit 17 of lane 0 in pipe 1 comes from an OAI21x1, the family's
# largest, over a 19 fF wire from pipe 0's side of the register files, and
# reaches the flop with 225 ps of slew. It read +5.8 ps on the routed wires
# and -5.4 to -9.8 ps at the final stage of three change runs, whose own
# views took the path as repaired. A buffer beside the gate drives the wire.
# The path is A0's: B0's placement has its own.
if {$revision ne "a0"} {
  return
}

set driver [$block findInst _26877_]
if {$driver eq "NULL" || [[$driver getMaster] getName] ne "OAI21x1_ASAP7_75t_SL"} {
  error "eco: the driver of operand_b\[17\] of lane 0 in pipe 1 is not _26877_ (OAI21x1) in this netlist"
}
set net [[$driver findITerm Y] getNet]
if {[string map {\\ {}} [$net getName]] ne {g_pipe[1].g_lane[0].u_add.operand_b[17]}} {
  error "eco: _26877_ drives [$net getName], not operand_b\[17\] of lane 0 in pipe 1"
}
lassign [$driver getLocation] x y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net {g_pipe[1].g_lane[0].u_add.operand_b[17]} \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name path_buffer_0 -net_name path_net_0
estimate_parasitics -placement
read_routed_parasitics
report_checks -to {g_pipe[1].g_lane[0].u_add.b[17]_reg/D} -fields {cap slew}
