source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]
source [file join $flow_root flow lib eco_route.tcl]

# engineering changes on the routed database: each round is a script in
# eco/<level>/, applied in name order between an incremental global route's
# start and end, and the changed nets are routed again in detail in
# sessions of their own (flow/lib/eco_route.tcl). The result is saved as its
# own stage, which the final stage then fills.
# Timing is read from the routed database's own extraction (route.spef).
set patches [lsort [glob -nocomplain [file join $eco_patch_dir *.tcl]]]
if {[llength $patches] == 0} {
  error "no change scripts in $eco_patch_dir"
}

set ::clock_tree_built 1
set route_spef [file join $stage_dir $eco_from.spef]

# the routed wires are extracted in a session of their own, since
# extract_parasitics drops the detailed router's patches from the database
# that it runs on (the fourth pass's top lost them so, and sign-off read
# 10,500 M2 minimum-area markers)
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  load_stage_corners $eco_from
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $route_spef
  exit 0
}
exec env ECO_PHASE=extract openroad -no_init -exit [info script] >@ stdout 2>@ stderr

# the kit has one set of extraction rules, so both corners read the same wires
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::route_spef
  }
}

load_stage_corners $eco_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_routed_parasitics

# the port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again on the extracted wires:
# read before them, the reference register arrived 16 ps before sign-off's
# at SS, and an input path that the flow read at +16.0 ps missed by 0.15 ps
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics
report_stage_timing $eco_to.before
report_hold_timing $eco_to.before

# the incremental global route serves only to route the changed nets. It
# starts without the routed nets' routes, so its estimate left every
# unchanged net without wires: on the slice's trial t3 it read +12.1 ps of
# setup on a database whose extracted setup is -308.3 ps
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set adjustments [list [join $routing_layers -] 0.25]
if {[info exists routing_adjustments]} {
  set adjustments $routing_adjustments
}
foreach {layers adjustment} $adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# the partitions are typed as cells for the global router alone, as at the
# global route stage (with_blocks_as_cells), so that M7 over them keeps its
# resources
with_blocks_as_cells {
  global_route -start_incremental
}

# where every cell stands before the changes
proc pin_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend names [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $names
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
}

# a cell's footprint: its master without the threshold-voltage suffix, since
# the three flavours of a cell share one layout but for the implant
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

# the nets of every new, moved or resized cell lose their detailed wires and
# are routed again, and of a cell that kept its place and footprint only the
# nets that its pins changed to; a change of flavour alone keeps them. Taken
# whole, a register whose data input got a buffer gave up its clock net too:
# the first run of this stage estimated 307 nets, among them the tree's leaf
# nets, by the placement, and read -110.6 ps of hold at SS at the link 0
# ingress registers against +9.8 ps on the routed wires
proc changed_nets {} {
  global before
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]} {
      lassign $before($name) master location orient nets
      if {[footprint [[$inst getMaster] getName]] eq [footprint $master] && [$inst getLocation] eq $location
          && [$inst getOrient] eq $orient} {
        foreach iterm [$inst getITerms] old $nets {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getName] ne $old && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
          }
        }
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

foreach patch $patches {
  puts "eco: $patch"
  source $patch
}

# only new and resized cells move: the others are locked while the changes
# are legalized (the legalizer otherwise moved cells on 17,061 nets of the
# sequencer for 446 new or resized cells), and placed again after it
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign $before($name) master location
  if {[footprint [[$inst getMaster] getName]] eq [footprint $master] && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [changed_nets]
# a script may also name nets to route again as they are, such as those at
# the detailed router's last markers (eco_reroute_nets)
if {[info exists eco_reroute_nets]} {
  foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    dict set touched $name $net
  }
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [dict size $touched] nets of changed cells, $wires detailed wires removed, $removed cells removed"

# on the changed sequencer the detailed router counted 616,492 markers half
# way through its first iteration (the route stage's whole first iteration:
# 21,121) and was stopped, so it runs only when a cell changed, for three
# iterations unless a script sets its own
# The incremental global route may leave overflow for the detailed router:
# on the top built on the slew-limited partition views (commit 574531c), with
# 4,596 repair buffers in the strip, the first round's 560 nets stopped it
# with GRT-0232 (congestion too high). With -allow_congestion it ended with
# GRT-0115 and wrote no congestion report, and the detailed route ran the 20
# iterations that both rounds' scripts ask; where a report is written, the
# route stage's iterations are the least
if {[dict size $touched] > 0 || $removed > 0} {
  set congestion_report [file join $stage_dir $eco_to.congestion.rpt]
  with_blocks_as_cells {
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  }
  if {![info exists route_iterations]} {
    set route_iterations 3
  }
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    puts "eco: the incremental global route left overflow ($congestion_report)"
    set route_iterations [expr {max($route_iterations, $detail_route_iterations)}]
  }
  route_changes $route_iterations
} else {
  puts "eco: no cell changed, so the detailed route stands"
  check_supplies
  report_utilization
  save_stage $eco_to
}
