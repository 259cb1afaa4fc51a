source [file join [file dirname [info script]] setup.tcl]

foreach part {are_slice are_sequencer} {
  foreach suffix {.lef _SS.lib _FF.lib} {
    if {![file exists [view_file $part $suffix]]} {
      error "no view [view_file $part $suffix] of $part for $revision"
    }
  }
}
# FastRoute takes a block's M6 obstruction as blocking the M7 tracks above
# it too: on a test die with one slice abstract, M7 kept 472,930 of 751,146
# resources, and the lane wires of the top went over the partitions on M3
# and M5 (390 guides longer than 20 um) or round them. Its own obstruction
# on M6 leaves M7 free. So the top reads each partition's abstract without
# its M6 obstruction, written beside the top's databases, and blocks M6
# over the partition itself below
set m6_obstructions {}
foreach part {are_slice are_sequencer} {
  set handle [open [view_file $part .lef]]
  set text [read $handle]
  close $handle
  set kept {}
  set section ""
  set layer ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
      OBS {set section obs; set layer ""}
      END {set section ""}
      LAYER {set layer [lindex $words 1]}
    }
    if {$section eq "obs" && $layer eq "M6"} {
      if {[lindex $words 0] eq "RECT"} {
        lappend m6_obstructions $part [lrange $words 1 4]
      }
      continue
    }
    lappend kept $line
  }
  set route_lef [file join $stage_dir $part.route.lef]
  set handle [open $route_lef w]
  puts $handle [join $kept \n]
  close $handle
}

read_kit_libs
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef \
  [file join $stage_dir are_slice.route.lef] [file join $stage_dir are_sequencer.route.lef]
foreach lef $lefs {
  read_lef $lef
}
read_verilog [file join $flow_root build are_top synth.v]
link_design are_top
read_constraints
replace_scan_flops $plain_flops

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $outline_width $outline_height] \
  -core_area [list $top_margin $top_margin [expr {$outline_width - $top_margin}] [expr {$outline_height - $top_margin}]]
source $platform/openRoad/make_tracks.tcl

# M7 reservation: every third track of the kit's M7 grid is left to the
# die's mesh wires over the tile, so the top keeps two tracks in three
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] m7_origin m7_lines m7_step
set m7_offset [expr {$m7_origin / double($dbu)}]
set m7_pitch [expr {$m7_step / double($dbu)}]
odb::dbTrackGrid_destroy $grid
make_tracks M7 -x_offset $m7_offset -x_pitch [expr {3 * $m7_pitch}] -y_offset $m7_offset -y_pitch $m7_pitch
make_tracks M7 -x_offset [expr {$m7_offset + $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] -y_offset $m7_offset -y_pitch $m7_pitch

# the power lattice of 2.7 um misses the tracks of the partitions' west
# pins, so each partition is raised by the rest to the next common multiple
# of the M4 and M6 pitches (0.192 um): its M4 and M6 pins then lie on the
# top's tracks. Raised onto M4 alone, three pins 0.036 um off had no access
# point for the router, and the M6 pins of slices 1 and 3 and the sequencer
# stood half a pitch off, where the router gave up 21 nets (DRT-0255). The
# raises differ by 0.096 um between partitions; the top's power straps
# allow for it (pdn.tcl)
set tech [ord::get_db_tech]
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
proc gcd {a b} {
  while {$b != 0} {
    set t [expr {$a % $b}]
    set a $b
    set b $t
  }
  return $a
}
set track_period [expr {$m4_pitch * $m6_pitch / [gcd $m4_pitch $m6_pitch]}]

# partitions east of the west strip, north to south: the sequencer at the
# north-west corner, then slices 0 to 3 as full-width rows
foreach name {u_sequencer u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [partition_master $name]} {
    error "partition $name not found"
  }
  # origins on the power lattice plus the raise, with no snapping to rows
  $inst setOrient R0
  set y [expr {round($origin_y($name) * $dbu)}]
  set lift [expr {($track_period - $y % $track_period) % $track_period}]
  incr y $lift
  if {$y % $m4_pitch != 0 || $y % $m6_pitch != 0} {
    error "partition $name at y = $y off the M4 or M6 tracks"
  }
  puts [format "partition %s raised %.3f um onto the M4 and M6 tracks" $name [expr {$lift / double($dbu)}]]
  $inst setLocation [expr {round($strip_east * $dbu)}] $y
  $inst setPlacementStatus FIRM
}

# M6 over each partition, open only in front of its M6 signal pins on the
# west edge, so that the router reaches them from the strip. The router
# takes an obstruction as a wide shape, which keeps 0.072 um from any wire
# (the layer's spacing table): one pitch of clearance left 0.064 um beside
# each pin and gave 453 spacing markers, so the openings leave two pitches
set m6 [$tech findLayer M6]
set clearance [expr {2 * [$m6 getPitch]}]
foreach name {u_sequencer u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] inst_x inst_y
  set master [$inst getMaster]
  set windows {}
  set column 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} {
          lappend windows [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
          set column [expr {max($column, [$box xMax] + $clearance)}]
        }
      }
    }
  }
  set windows [lsort -integer -index 0 $windows]
  set count 0
  foreach {part rect} $m6_obstructions {
    if {$part ne [$master getName]} {
      continue
    }
    lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbObstruction_create $block $m6 [expr {$inst_x + max($x0, $column)}] [expr {$inst_y + $y0}] \
      [expr {$inst_x + $x1}] [expr {$inst_y + $y1}]
    incr count
    if {$x0 >= $column} {
      continue
    }
    set bottom $y0
    foreach window [concat $windows [list [list $y1 $y1]]] {
      lassign $window low high
      set top [expr {min($low, $y1)}]
      if {$top > $bottom} {
        odb::dbObstruction_create $block $m6 [expr {$inst_x + $x0}] [expr {$inst_y + $bottom}] \
          [expr {$inst_x + $column}] [expr {$inst_y + $top}]
        incr count
      }
      set bottom [expr {max($bottom, $high)}]
    }
  }
  if {$count == 0} {
    error "no M6 obstruction for $name"
  }
  puts "$name: M6 obstructed in $count rectangles around [llength $windows] M6 pins"
}

# west edge: link 0 from the north-west corner, then link 1, with rx and tx
# of one bit side by side and the handshake pins beside the header bits
set west {}
foreach link {0 1} {
  lappend west link${link}_rx_valid link${link}_tx_valid link${link}_rx_credit link${link}_rx_hold \
    link${link}_tx_credit link${link}_ready
  foreach rx [bus_bits link${link}_rx_flit*] tx [bus_bits link${link}_tx_flit*] {
    lappend west $rx $tx
  }
}
place_pin_column $west west $west_pin_top $west_pin_bottom {M4 M6}

# north edge, western half: clocks and resets, test, barrier, register port
set north {core_clk core_rst_n reg_clk reg_rst_n scan_en test_mode}
foreach group {scan_in* scan_out* barrier_* axi_aw* axi_w* axi_b* axi_ar* axi_r* irq} {
  foreach name [bus_bits $group] {
    if {[lsearch -exact $north $name] < 0} {
      lappend north $name
    }
  }
}
set unplaced [expr {[llength [get_ports *]] - [llength $west] - [llength $north]}]
if {$unplaced != 0} {
  error "$unplaced ports have no place in the pin plan"
}
place_pin_column $north north $north_pin_west $north_pin_east {M5 M7}

# strip and channel rows stop short of the partitions
insert_taps 1.08 1.08

save_stage floorplan
