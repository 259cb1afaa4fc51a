# physical plan of both revisions; the partition outlines follow the top's
# row stack, so every level reads this file

# kit grid
set site_width 0.054
set row_height 0.27

# the partitions' M6 power pins and the top's M8 straps share this pitch, and
# every partition origin lies on it, so the straps land on the pins
set power_pitch 2.7

# outline areas of the kit's cells and register files, from their LEFs
proc lef_areas {files} {
  set areas [dict create]
  foreach file $files {
    set handle [open $file]
    set name ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set name $macro
      } elseif {$name ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        dict set areas $name [expr {$width * $height}]
        set name ""
      }
    }
    close $handle
  }
  return $areas
}

# cell and macro area of a partition, summed from its synthesis statistics;
# each flop counts at its scan twin's size (DFFHQNxN becomes SDFHxN), since
# the placed design is full scan
proc synthesized_area {part areas} {
  global flow_root
  set stat_file [file join $flow_root build $part synth_stat.json]
  if {![file exists $stat_file]} {
    error "plan: no $stat_file, synthesize $part first"
  }
  set handle [open $stat_file]
  set text [read $handle]
  close $handle
  if {![regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $text -> by_type]} {
    error "plan: no cell counts in $stat_file"
  }
  set result [dict create cells 0 flops 0 cell_area 0.0 scan_area 0.0 macros 0 macro_area 0.0]
  foreach {match master count} [regexp -all -inline {"([^"]+)":\s*(\d+)} $by_type] {
    if {![dict exists $areas $master]} {
      error "plan: $master of $part has no LEF outline"
    }
    set area [expr {$count * [dict get $areas $master]}]
    if {[string match fakeregfile_* $master]} {
      dict incr result macros $count
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
      continue
    }
    set scan_area $area
    if {[regsub {^DFFHQN} $master SDFH twin]} {
      if {![dict exists $areas $twin]} {
        error "plan: $master has no scan twin $twin"
      }
      dict incr result flops $count
      set scan_area [expr {$count * [dict get $areas $twin]}]
    }
    dict incr result cells $count
    dict set result cell_area [expr {[dict get $result cell_area] + $area}]
    dict set result scan_area [expr {[dict get $result scan_area] + $scan_area}]
  }
  puts [format "plan: %s %d cells, %d flops, %.1f um2 of cells (%.1f with scan flops), %d macros, %.1f um2" \
    $part [dict get $result cells] [dict get $result flops] [dict get $result cell_area] \
    [dict get $result scan_area] [dict get $result macros] [dict get $result macro_area]]
  return $result
}

# synthesis of both partitions, read at run time
set lef_files [glob [file join $platform lef asap7sc7p5t_28_*_1x_220121a.lef]]
lappend lef_files [file join $platform lef fakeregfile_128x64.lef] [file join $platform lef fakeregfile_64x64.lef]
set kit_areas [lef_areas $lef_files]
foreach part {are_slice are_sequencer} {
  set synthesis($part) [synthesized_area $part $kit_areas]
  set cell_area($part) [dict get $synthesis($part) scan_area]
  set macro_area($part) [dict get $synthesis($part) macro_area]
}

# starting utilization; b0 leaves room under its ceiling for placement repair
set utilization(a0,are_slice) 0.50
set utilization(b0,are_slice) 0.54
set utilization(a0,are_sequencer) 0.56
set utilization(b0,are_sequencer) 0.57

proc lattice_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# top outline: b0 gives the east tenth of the die to the matrix engine
set die_width(a0) 213.3
set die_width(b0) 191.97
set top_margin 1.08
set strip_east 21.6
set partition_margin 0.54

# channel floor in b0, and ceiling in both; the north band lets the north
# pins out over the sequencer, and the south band carries lane wires east
# beside the channels, since the gaps are the top's only east-west tracks
set channel_min 8.0
set channel_max 12.0
set north_band_min 8.0
set south_band_min 16.0

# the sequencer is about twice as wide as it is tall: as a full-width row
# (190 um by 34 um) its wiring was almost all east-west and its global route
# needed 111% of the derated tracks. Its height sets the die's, and at 2.1
# the netlist with the drain pick (4,754 um2 with scan flops, at 56%) is
# 135.0 um wide and 64.5 um tall, a die row over the top's outline goal; at
# 2.2 it is 140.4 um wide and 62.1 um tall
set sequencer_aspect 2.2

# partition outlines: the slices are full-width rows and the sequencer
# keeps a0's width in both revisions; heights follow from area and
# utilization
set sequencer_need [expr {$cell_area(are_sequencer) / $utilization(a0,are_sequencer)}]
set sequencer_width [lattice_up [expr {sqrt($sequencer_need * $sequencer_aspect) + 2 * $partition_margin}] $power_pitch]
foreach rev {a0 b0} {
  set partition_width($rev,are_slice) [expr {$die_width($rev) - $top_margin - $strip_east}]
  set partition_width($rev,are_sequencer) $sequencer_width
  foreach part {are_slice are_sequencer} {
    set core_width [expr {$partition_width($rev,$part) - 2 * $partition_margin}]
    set need [expr {($cell_area($part) + $macro_area($part)) / $utilization($rev,$part)}]
    set rows($rev,$part) [expr {int(ceil($need / $core_width / $row_height))}]
    set partition_height($rev,$part) [expr {$rows($rev,$part) * $row_height + 2 * $partition_margin}]
  }
}

# row stack: the sequencer at the north-west corner, so that the top's area
# east of it faces only slice 0 and the die edge, and the slices below it;
# b0's taller slices set the pitch from one origin to the next, and a0 keeps
# the same origins with wider channels
set slice_pitch [lattice_up [expr {$partition_height(b0,are_slice) + $channel_min}] $power_pitch]
set origin_y(u_slice3) [lattice_up [expr {$top_margin + $south_band_min}] $power_pitch]
set origin_y(u_slice2) [expr {$origin_y(u_slice3) + $slice_pitch}]
set origin_y(u_slice1) [expr {$origin_y(u_slice2) + $slice_pitch}]
set origin_y(u_slice0) [expr {$origin_y(u_slice1) + $slice_pitch}]
set origin_y(u_sequencer) [expr {$origin_y(u_slice0) + $slice_pitch}]
set sequencer_top [expr {max($partition_height(a0,are_sequencer), $partition_height(b0,are_sequencer))}]
set die_height [lattice_up [expr {$origin_y(u_sequencer) + $sequencer_top + $north_band_min + $top_margin}] $power_pitch]

# an a0 slice that would leave a channel over the ceiling grows by whole rows
# instead, which puts it slightly under its starting utilization
set least [expr {$slice_pitch - $channel_max - 2 * $partition_margin}]
if {$partition_height(a0,are_slice) - 2 * $partition_margin < $least} {
  set rows(a0,are_slice) [expr {int(ceil($least / $row_height - 1e-9))}]
  set partition_height(a0,are_slice) [expr {$rows(a0,are_slice) * $row_height + 2 * $partition_margin}]
}

foreach rev {a0 b0} {
  set channel($rev) [expr {$slice_pitch - $partition_height($rev,are_slice)}]
  if {$channel($rev) > $channel_max || $channel($rev) < $channel_min} {
    error "plan: $rev channel above a slice is $channel($rev) um"
  }
}

proc partition_master {inst} {
  if {$inst eq "u_sequencer"} {
    return are_sequencer
  }
  return are_slice
}

# west pins of the top: link 0 from the north-west corner, then link 1 from
# the middle of the edge; the sequencer's header pins stand as near the point
# between the two headers as its west edge reaches, at its south end
set west_pin_top [expr {$die_height - $top_margin}]
set west_pin_bottom $top_margin
set link_header_y(0) $west_pin_top
set link_header_y(1) [expr {($west_pin_top + $west_pin_bottom) / 2.0}]
set sequencer_header_y [expr {($link_header_y(0) + $link_header_y(1)) / 2.0}]

# north pins: control pins from the strip to the middle of b0's die, so both
# revisions keep them in the same places on the western half
set north_pin_west $strip_east
set north_pin_east [expr {$die_width(b0) / 2.0}]

foreach rev {a0 b0} {
  puts [format "plan: %s die %.2f x %.2f um, slice %.2f x %.2f, sequencer %.2f x %.2f" $rev \
    $die_width($rev) $die_height $partition_width($rev,are_slice) $partition_height($rev,are_slice) \
    $partition_width($rev,are_sequencer) $partition_height($rev,are_sequencer)]
}
