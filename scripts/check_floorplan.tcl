# holds a placed level to the floorplan and scan targets; LEVEL and REVISION
# name it, CHECK_DB may point at another database of that level
source [file join [file dirname [info script]] .. flow $::env(LEVEL) setup.tcl]
source [file join $flow_root scripts floorplan_measures.tcl]

set database [file join $stage_dir place.odb]
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "checking $level $revision: $database"

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [rect_um $die] die_x0 die_y0 die_x1 die_y1
lassign [rect_um $core] core_x0 core_y0 core_x1 core_y1
set insts [$block getInsts]
set blocks {}
foreach inst $insts {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}

# outline
if {$level eq "are_top"} {
  set expected [list $die_width($revision) $die_height]
} else {
  set expected [list $partition_width($revision,$level) $partition_height($revision,$level)]
}
set actual [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
verdict [expr {abs([lindex $actual 0] - [lindex $expected 0]) < 0.01 && abs([lindex $actual 1] - [lindex $expected 1]) < 0.01}] \
  outline [format "%.2f x %.2f um, plan %.2f x %.2f" {*}$actual {*}$expected]

# plain flops: only those that the level's setup keeps out of the chains
set flops 0
set plain_kept 0
set scan_flops {}
foreach inst $insts {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name]} {
    set kept 0
    foreach pattern $plain_flops {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {$kept} {
      incr plain_kept
    } else {
      incr flops
    }
  } elseif {[string match SDF* $name]} {
    lappend scan_flops $inst
  }
}
# utilization at the floorplan, for the plan's starting utilization, and as
# placed
set floorplan_db [file join $stage_dir floorplan.odb]
if {![file exists $floorplan_db]} {
  verdict 0 utilization "no floorplan database at $floorplan_db"
} elseif {$level ne "are_top"} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan_db
  set target [expr {100 * $utilization(a0,$level)}]
  set ceiling [dict get {are_slice 56.0 are_sequencer 62.0} $level]
  lassign [utilization_rule $revision [[$start_db getChip] getBlock] $block $target $ceiling "as placed"] ok detail
  verdict $ok utilization $detail
} else {
  puts [format "note utilization: %.1f%% of the top's core, partitions included" [lindex [utilization_of $block] 0]]
}

# channels between the partition rows
if {$level eq "are_top"} {
  lassign [partition_rows $block] order narrowest widest
  verdict [expr {$order eq {u_sequencer u_slice0 u_slice1 u_slice2 u_slice3}}] row_order "north to south: $order"
  verdict [expr {[llength $order] == 5 && $widest <= 12.0 && $narrowest > 0}] channels \
    [format "%.2f to %.2f um, at most 12" $narrowest $widest]
}

# macros and partitions: inside the core, on the manufacturing grid, apart,
# and no standard cell inside their keep-out
set grid [$tech getManufacturingGrid]
set faults {}
set keepout_x [expr {round(1.0 * $dbu)}]
set keepout_y [expr {round(0.5 * $dbu)}]
set keepouts {}
foreach inst $blocks {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  lappend keepouts [list $name [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
    if {[overlaps [lindex $keepouts $i 5] [lindex $keepouts $j 5]]} {
      lappend faults "[lindex $keepouts $i 0] overlaps [lindex $keepouts $j 0]"
    }
  }
}
set intruders 0
foreach inst $insts {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $rect [lrange $keepout 1 4]]} {
      incr intruders
      if {$intruders <= 5} {
        lappend faults "[$inst getName] inside the keep-out of [lindex $keepout 0]"
      }
    }
  }
}
if {[llength $blocks] > 0} {
  verdict [expr {[llength $faults] == 0}] macros \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $blocks] blocks fixed in the core, apart, 1.0 x 0.5 um keep-out clear"}]
}

# register files: pins face the logic, with a soft keep-out for hold buffers
# in front of them
if {$level eq "are_slice"} {
  set faults {}
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set sum [expr {$sum + [lindex [centre [$iterm getBBox]] 0]}]
        incr count
      }
    }
    set pins_x [expr {$sum / double($count)}]
    if {abs($pins_x - [$box xMin]) < abs($pins_x - [$box xMax])} {
      set side west
      set front [list [expr {[$box xMin] - round(2.0 * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set side east
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + round(2.0 * $dbu)}] [$box yMax]]
    }
    lassign $front fx0 fy0 fx1 fy1
    if {$fx0 < [$core xMin] + round(5.0 * $dbu) || $fx1 > [$core xMax] - round(5.0 * $dbu)} {
      lappend faults "[$inst getName] faces the core edge"
    }
    foreach other $blocks {
      if {$other ne $inst} {
        set obox [$other getBBox]
        if {[overlaps $front [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]]} {
          lappend faults "[$inst getName] faces [$other getName]"
        }
      }
    }
    set covered 0
    foreach rect $soft {
      lassign $rect sx0 sy0 sx1 sy1
      if {$sx0 <= $fx0 && $sx1 >= $fx1 && $sy0 <= $fy0 && $sy1 >= $fy1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend faults "[$inst getName] has no hold-buffer keep-out on its $side side"
    }
    lappend sides "[$inst getName] [$inst getOrient] $side"
  }
  verdict [expr {[llength $faults] == 0}] macro_orientation \
    [expr {[llength $faults] ? [join $faults {; }] : "pins face the logic: [join $sides {, }]"}]
}

# pins: edge, order and layer
proc pin_place {name} {
  global block dbu
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [centre $box] x y
      return [list [um $x] [um $y] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {place} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $place x y
  set tolerance 0.2
  if {abs($x - $die_x0) < $tolerance} { return west }
  if {abs($x - $die_x1) < $tolerance} { return east }
  if {abs($y - $die_y1) < $tolerance} { return north }
  if {abs($y - $die_y0) < $tolerance} { return south }
  return inside
}

# checks that a list of pins lies on one edge in the given order
proc check_pin_run {label names edge direction} {
  set faults {}
  set previous {}
  foreach name $names {
    set place [pin_place $name]
    if {$place eq {}} {
      lappend faults "$name not placed"
      continue
    }
    if {[pin_edge $place] ne $edge} {
      lappend faults "$name on the [pin_edge $place] edge"
    }
    set coordinate [expr {$edge in {west east} ? [lindex $place 1] : [lindex $place 0]}]
    if {$previous ne {}} {
      if {($direction eq "up" && $coordinate <= $previous) || ($direction eq "down" && $coordinate >= $previous)} {
        lappend faults "$name out of order"
      }
    }
    set previous $coordinate
  }
  verdict [expr {[llength $faults] == 0}] pins_$label \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "[llength $names] pins on the $edge edge in order"}]
  return $faults
}

set top_layer [lindex $routing_layers 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set expected_layer [expr {$level eq "are_top" ? "M7" : "M6"}]
verdict [expr {$top_layer eq $expected_layer && [llength $high] == 0}] routing_layers \
  "flow routes to $top_layer (plan $expected_layer), [llength $high] signal pins above it"

if {$level eq "are_top"} {
  set west {}
  foreach link {0 1} {
    lappend west link${link}_rx_valid link${link}_tx_valid link${link}_rx_credit link${link}_rx_hold \
      link${link}_tx_credit link${link}_ready
    foreach rx [bus_bits link${link}_rx_flit*] tx [bus_bits link${link}_tx_flit*] {
      lappend west $rx $tx
    }
  }
  check_pin_run west_links $west west down
  set faults {}
  set north 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match link* $name] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr north
    set place [pin_place $name]
    if {$place eq {} || [pin_edge $place] ne "north" || [lindex $place 0] > ($die_x0 + $die_x1) / 2.0} {
      lappend faults "$name at $place"
    }
  }
  verdict [expr {[llength $faults] == 0}] pins_north_control \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$north control pins on the western half of the north edge"}]

  # west and north pins of b0 stand where a0 has them
  set listing [file join $flow_root build are_top $revision pins.txt]
  set handle [open $listing w]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set place [pin_place [$bterm getName]]
    if {[$bterm getSigType] eq "SIGNAL" && $place ne {}} {
      puts $handle "[$bterm getName] [format {%.3f %.3f} {*}[lrange $place 0 1]] [lindex $place 2]"
    }
  }
  close $handle
  if {$revision eq "b0"} {
    set reference [file join $flow_root build are_top a0 pins.txt]
    if {![file exists $reference]} {
      verdict 0 pins_a0_b0 "no a0 pin listing at $reference: check a0 first"
    } else {
      set same [expr {[exec cat $reference] eq [exec cat $listing]}]
      verdict $same pins_a0_b0 [expr {$same ? "every pin as in a0" : "pins differ from a0 ($reference)"}]
    }
  }
} elseif {$level eq "are_slice"} {
  foreach link {0 1} edge {north south} {
    set order {}
    foreach rx [bus_bits rx${link}_lanes*] tx [bus_bits tx${link}_lanes*] {
      lappend order $rx $tx
    }
    check_pin_run link${link}_lanes $order $edge up
  }
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && ![string match *_lanes* $name]} {
      set place [pin_place $name]
      if {$place eq {} || [pin_edge $place] ne "west"} {
        lappend faults "$name at $place"
      }
    }
  }
  verdict [expr {[llength $faults] == 0}] pins_west_control \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "commands, clock, reset and scan on the west edge"}]
} else {
  set header {}
  foreach link {0 1} {
    lappend header rx${link}_valid rx${link}_credit rx${link}_hold
    set header [concat $header [bus_bits rx${link}_hdr*]]
  }
  check_pin_run header $header west up
  set faults {}
  foreach bterm [$block getBTerms] {
    set place [pin_place [$bterm getName]]
    if {[$bterm getSigType] eq "SIGNAL" && ($place eq {} || [pin_edge $place] ne "west")} {
      lappend faults "[$bterm getName] at $place"
    }
  }
  verdict [expr {[llength $faults] == 0}] pins_west_all \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "every signal pin on the west edge"}]
}

# supply pins of a partition: on M6 only
if {$level ne "are_top"} {
  set faults {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      lappend faults "no $net pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend faults "$net pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict [expr {[llength $faults] == 0}] power_pins [expr {[llength $faults] ? [join $faults {; }] : "VDD and VSS pins on M6"}]
}

# M7 reservation: a third of the kit's M7 tracks, every third one, left free
# of the top's tracks and shapes
if {$level eq "are_top"} {
  lassign [m7_reservation $block] kit_tracks reserved even
  set share [expr {100.0 * [llength $reserved] / $kit_tracks}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set clash [llength [reserved_hits $spans $reserved [expr {round(0.048 * $dbu)}]]]
  verdict [expr {$even && abs($share - 100.0 / 3) < 0.5 && $clash == 0}] m7_reservation \
    [format "%d of %d M7 tracks reserved (%.1f%%), every third: %s, supply shapes on them: %d" \
      [llength $reserved] $kit_tracks $share [expr {$even ? "yes" : "no"}] $clash]
}

# accept-or-hold span: the sequencer's flag table near its header pins
if {$level eq "are_sequencer"} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $header {
    lassign [pin_place $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pins_x [expr {$sum_x / [llength $header]}]
  set pins_y [expr {$sum_y / [llength $header]}]
  set distances {}
  foreach inst $insts {
    if {[string match u_flags.* [$inst getName]]} {
      lassign [rect_um [$inst getBBox]] x0 y0 x1 y1
      lappend distances [expr {abs(($x0 + $x1) / 2 - $pins_x) + abs(($y0 + $y1) / 2 - $pins_y)}]
    }
  }
  if {[llength $distances] == 0} {
    verdict 0 flag_table_span "no flag table instances (u_flags.*) found"
  } else {
    set distances [lsort -real $distances]
    set p95 [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]
    verdict [expr {$p95 <= 70.0}] flag_table_span \
      [format "95%% of %d flag cells within %.1f um of the header pins (farthest %.1f), at most 70" \
        [llength $distances] $p95 [lindex $distances end]]
  }
}

# scan chains
if {[llength $scan_flops] == 0} {
  incr skipped
  puts "SKIP scan_chains: $flops flops and no scan flop in this netlist, so there is no chain to check yet"
} else {
  set faults {}
  foreach inst $scan_flops {
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/$pin open"
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend faults "[$inst getName]/$pin undriven"
      }
    }
  }

  # each chain from its scan_out port back over QN to SI to its scan_in port
  set lengths {}
  dict for {root numbers} $scan_chains {
    foreach number $numbers {
      set bterm [$block findBTerm "scan_out\[$number\]"]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      set length 0
      set reached 0
      while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        if {[$block findBTerm "scan_in\[$number\]"] ne "NULL" && [[$block findBTerm "scan_in\[$number\]"] getNet] eq $net} {
          set reached 1
          break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        # repair buffers may stand between two flops
        while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
          set net [[$driver findITerm A] getNet]
          set driver NULL
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
        }
        if {$driver eq "NULL"} {
          set input [$block findBTerm "scan_in\[$number\]"]
          set reached [expr {$input ne "NULL" && [$input getNet] eq $net}]
          break
        }
        if {![string match SDF* [[$driver getMaster] getName]]} {
          break
        }
        incr length
        set net [[$driver findITerm SI] getNet]
      }
      if {!$reached} {
        lappend faults "scan_out\[$number\] does not reach scan_in\[$number\] ($length flops traced)"
      }
      lappend lengths "$number:$length"
    }
  }
  verdict [expr {[llength $faults] == 0 && $flops == 0}] scan_chains \
    "[llength $scan_flops] scan flops in chains [join $lengths {, }], $flops plain flops outside the kept list ($plain_kept kept), [llength $faults] faults[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"
}

puts "$passed passed, $failed failed, $skipped skipped"
if {$failed > 0} {
  exit 1
}
