source [file join [file dirname [info script]] setup.tcl]

foreach part {are_slice are_sequencer} {
  foreach suffix {.lef _SS.lib _FF.lib} {
    if {![file exists [view_file $part $suffix]]} {
      error "no view [view_file $part $suffix] of $part for $revision"
    }
  }
}
read_kit_libs
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef \
  [view_file are_slice .lef] [view_file are_sequencer .lef]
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

# link lane registers in a fence along the west edge. Placed freely, 610
# of the 2,176 flit registers stood east of the strip, up to 90 um from
# their pins, and a repair buffer of the change stage on such an input path
# was routed 200 um round a full channel and missed by 168 ps
proc pin_registers {net port_dir} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isSequential]} {
      if {($port_dir eq "INPUT" && $pin eq "D") || ($port_dir eq "OUTPUT" && [$iterm isOutputSignal])} {
        return [list $inst]
      }
    } elseif {$port_dir eq "OUTPUT" && [$iterm isOutputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
      # the scan flops have only QN, so an output register drives its pin
      # through an inverter, which joins it
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set found [pin_registers [$input getNet] OUTPUT]
        if {[llength $found] > 0} {
          return [linsert $found 0 $inst]
        }
      }
    }
  }
  return {}
}

# the header bits (0 to 31) and the handshakes stay free, since their
# registers serve the accept-or-hold path through the sequencer
set link_registers {}
foreach name $west {
  if {![regexp {_flit\[(\d+)\]$} $name -> bit] || $bit < 32} {
    continue
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    lappend link_registers {*}[pin_registers $net [$bterm getIoType]]
  }
}
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set fence_area 0.0
foreach inst $link_registers {
  set master [$inst getMaster]
  set fence_area [expr {$fence_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set fence_width [expr {ceil($fence_area / ($link_fence_density * ($core_y1 - $core_y0)) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block link_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x0 + $fence_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region link_registers]
foreach inst $link_registers {
  $group addInst $inst
}
puts [format "link_registers fence: %d cells, %.0f um2, %.2f um wide" [llength $link_registers] $fence_area $fence_width]

# strip and channel rows stop short of the partitions
insert_taps 1.08 1.08

save_stage floorplan
