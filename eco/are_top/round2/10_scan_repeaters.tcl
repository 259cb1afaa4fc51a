# the repeater chains that the placement puts down the west strip from a
# port buffer to a partition pin (flow/are_top/place.tcl) are routed again
# under a rule of twice the width and spacing on M3. The route put three of
# the four 81 um segments of scan_in[9]'s chain to slice 3 on M3 (36 ohm/um
# in the kit's values, against 12.5 on M7), each took 60 to 71 ps a stage
# through SLVT BUFx12f, and the path missed setup by 31.1 ps on the route's
# extraction, where the repair found no move. The other layers keep their
# width: the deck bars even multiples of the minimum width across M4 to M7
# (M4.W.3 and its kind), and M3 has no such rule
create_ndr -name wide_repeater -width {M3 *2} -spacing {M3 *2}
set eco_reroute_nets {}
foreach inst [$block getInsts] {
  if {![string match repeater_* [$inst getName]]} {
    continue
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getName] ni $eco_reroute_nets} {
      assign_ndr -ndr wide_repeater -net [$net getName]
      lappend eco_reroute_nets [$net getName]
    }
  }
}
if {[llength $eco_reroute_nets] == 0} {
  error "eco: no repeater net to route again"
}
puts "eco: [llength $eco_reroute_nets] repeater nets routed again at twice the width and spacing on M3: [join $eco_reroute_nets]"

# the round's detailed route runs as long as the first round's
set route_iterations 20
