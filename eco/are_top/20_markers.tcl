# the nets at the detailed route's last markers are routed again in the
# change stage's own sessions: the route stage ended with markers where top
# nets reach a partition's M6 pin windows (a short of one net with a pin's
# own net and with the partition's obstruction beside it), which its last
# iterations did not clear. Each marker's sources are read from the route
# stage's report; a marker whose sources name no net of the top stops the
# stage, since it cannot be mended by routing again
set report [file join $stage_dir $eco_from.drc.rpt]
if {![file exists $report]} {
  error "eco: no report $report of the detailed route"
}
set report_channel [open $report]
set markers 0
set eco_reroute_nets {}
set marker_nets {}
proc eco_marker_done {} {
  upvar 1 marker_nets marker_nets markers markers
  if {$markers > 0 && [llength $marker_nets] == 0} {
    error "eco: marker $markers of the detailed route names no net of the top"
  }
  set marker_nets {}
}
while {[gets $report_channel line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    eco_marker_done
    incr markers
  } elseif {[string match "srcs:*" $line]} {
    foreach source [lrange [split [string trim [string range $line 5 end]]] 0 end] {
      if {$source eq ""} {
        continue
      }
      regsub {^(net|inst|iterm|bterm|obs|blockage):} $source {} name
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend marker_nets [$net getName]
        if {[$net getName] ni $eco_reroute_nets} {
          lappend eco_reroute_nets [$net getName]
        }
      }
    }
  }
}
eco_marker_done
close $report_channel
puts "eco: $markers markers of the detailed route, [llength $eco_reroute_nets] nets routed again: [join $eco_reroute_nets]"
