source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# strap lattice, read from the partitions' M6 power pins: every VDD pin must
# sit under one M8 VDD strap and every VSS pin under one VSS strap
proc partition_pin_boxes {net_name} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] must be placed R0"
    }
    lassign [$inst getLocation] x y
    set mterm [[$inst getMaster] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}
# a partition's pins repeat every two lattice pitches, VSS 1.35 um below VDD,
# and one M8 strap of each net serves a pair, so every partition must stand
# on the same phase of the longer pitch
set pair_pitch [expr {2 * $power_pitch}]
set pitch [expr {round($pair_pitch * $dbu)}]
array unset phase
foreach net_name {VDD VSS} {
  foreach box [partition_pin_boxes $net_name] {
    lassign $box x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    set pin_phase($net_name) [expr {$centre % $pitch}]
    lappend phase($net_name) $pin_phase($net_name)
  }
  # the partitions are raised by different amounts onto the signal tracks
  # (floorplan.tcl), so their pins' phases spread by up to 0.096 um; the
  # straps take the middle, and each M8 strap still overlaps each pin of
  # 0.288 um by at least 0.24 um for its via stacks
  set phases [lsort -integer -unique $phase($net_name)]
  set spread [expr {[lindex $phases end] - [lindex $phases 0]}]
  if {$spread > round(0.1 * $dbu)} {
    error "$net_name pins of the partitions spread [format %.3f [expr {$spread / double($dbu)}]] um on the [format %.2f $pair_pitch] um lattice"
  }
  set pin_phase($net_name) [expr {([lindex $phases 0] + [lindex $phases end]) / 2}]
  puts [format "%s pins of the partitions within %.3f um on the lattice" $net_name [expr {$spread / double($dbu)}]]
}
# pdngen's offset places a strap's centre line, not its lower edge: with the
# half width taken off as well, the straps stood 0.144 um below the pins'
# middle and overlapped the pins of the sequencer and slices 1 and 3 by
# 0.096 um only
set pin_offset [expr {fmod(($pin_phase(VDD) / double($dbu) - $core_y0) + 10 * $pair_pitch, $pair_pitch)}]

# the top's own M6 straps pair as the partitions' pins do, VSS below VDD,
# so that each lies under an M8 strap of its net
set m6_offset [expr {fmod($pin_offset - $power_pitch / 2 + $pair_pitch, $pair_pitch)}]

# M8 is the only layer that carries current east and west, from the bump
# columns to the partitions' pin middles between them, where the drop
# analysis draws each partition's current. The straps are as wide as the
# deck's spacing of 1 um between long M8 edges allows: the VDD strap reaches
# up from the bottom edge of its pins and the VSS strap down from the top
# edge of theirs, so the gap between a pin pair's straps stays at the pins'
# own 1.062 um, and the gap to the next pair's straps takes the rest. Both
# layers start each pair with VSS, so their offsets place the VSS strap
set m8_width 1.6
set m8_spacing [expr {$power_pitch / 2 - 0.288}]
set m8_offset [expr {fmod($pin_offset - $power_pitch / 2 + 0.144 - $m8_width / 2 + $pair_pitch, $pair_pitch)}]

# grid: rails and M5/M6 straps for the strip and channels, M8 and M9 over
# the whole tile for the bumps. M9 takes the kit's widest strap, 2 um, which
# keeps the centre lines and so the bumps' feed points
define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$power_pitch / 2 - 0.288}] \
  -pitch $pair_pitch -offset $m6_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $pair_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# M6 to M8 via stacks on the top's own M7 tracks only, so the reserved
# tracks stay clear; an M7 pad of 0.032 x 0.08 meets the layer's minimum area
set tech [ord::get_db_tech]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7 [$tech findLayer M7]
set track_x {}
set grid [$block findTrackGrid $m7]
for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
  lassign [$grid getGridPatternX $pattern] origin lines step
  for {set line 0} {$line < $lines} {incr line} {
    lappend track_x [expr {$origin + $line * $step}]
  }
}
set track_x [lsort -integer $track_x]
set stack_step [expr {round(2.3 * $dbu)}]
set pad_half_width [expr {round(0.016 * $dbu)}]
set pad_half_height [expr {round(0.04 * $dbu)}]
set edge_clearance [expr {round(0.2 * $dbu)}]

# the drop analysis draws a partition's current at the middle of each of its
# M6 power pins, so the stacks there come in arrays: one on every free M7
# track pair within 3 um of the middle, each with three cuts across the pin.
# Cuts on the two tracks of a pair would stand 0.032 um apart, under the
# 0.034 um that V6 needs
set array_half_span [expr {round(3.0 * $dbu)}]
set array_step [expr {round(0.15 * $dbu)}]
set cut_pitch [expr {round(0.08 * $dbu)}]
set array_height [expr {2 * $cut_pitch + round(0.04 * $dbu)}]

set stacks 0
set arrays 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_boxes {}
  foreach rect [partition_pin_boxes $net_name] {
    lappend m6_boxes [concat $rect 1]
  }
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M6"} {
        lappend m6_boxes [concat $rect 0]
      } elseif {$layer eq "M8"} {
        lappend m8_boxes $rect
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper $m8_boxes {
    lassign $upper ux0 uy0 ux1 uy1
    foreach lower $m6_boxes {
      lassign $lower lx0 ly0 lx1 ly1 partition_pin
      set y0 [expr {max($uy0, $ly0)}]
      set y1 [expr {min($uy1, $ly1)}]
      if {$y1 - $y0 < 2 * $pad_half_width} {
        continue
      }
      set y [expr {($y0 + $y1) / 2}]
      set x0 [expr {max($ux0, $lx0) + $edge_clearance}]
      set x1 [expr {min($ux1, $lx1) - $edge_clearance}]
      set middle [expr {($lx0 + $lx1) / 2}]
      set array [expr {$partition_pin && $y1 - $y0 >= $array_height}]
      set next $x0
      foreach x $track_x {
        if {$x < $next} {
          continue
        }
        if {$x > $x1} {
          break
        }
        set offsets 0
        set step $stack_step
        if {$array && abs($x - $middle) <= $array_half_span} {
          set offsets [list -$cut_pitch 0 $cut_pitch]
          set step $array_step
          incr arrays
        } elseif {$array && $x < $middle - $array_half_span && $x + $step > $middle - $array_half_span} {
          set step [expr {$middle - $array_half_span - $x}]
        }
        foreach offset $offsets {
          odb::dbSBox_create $swire $via67 $x [expr {$y + $offset}] STRIPE
          odb::dbSBox_create $swire $via78 $x [expr {$y + $offset}] STRIPE
        }
        set half_height [expr {$pad_half_height + [lindex $offsets end]}]
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$y - $half_height}] \
          [expr {$x + $pad_half_width}] [expr {$y + $half_height}] STRIPE
        incr stacks
        set next [expr {$x + $step}]
      }
    }
  }
}
puts "via stacks M6 to M8: $stacks, $arrays of them three-cut arrays at the partitions' pin middles"

check_supplies

save_stage pdn
