source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog [file join $flow_root build are_slice synth.v]
link_design are_slice
read_constraints
replace_scan_flops $plain_flops

# outline: one full-width row of the top
set margin $partition_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $outline_width $outline_height] \
  -core_area [list $margin $margin [expr {$outline_width - $margin}] [expr {$outline_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# register files: three back-to-back pairs on the south edge, each with its
# pins facing out into the logic. The lane bits lie in bit order from west to
# east, so bits 0 to 63 (the low halves) sit over the west half and bits 64
# to 127 over the east half: the low halves of both banks stand at a quarter
# of the width, the early buffer's two halves in the middle and the high
# halves of both banks at three quarters, and every macro faces the half
# whose bits it holds. Each pair's western macro is R0, its eastern one MY.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set pairs {}
foreach names {
  {g_bank[0].u_low.u_macro g_bank[1].u_low.u_macro}
  {u_early_low.u_macro u_early_high.u_macro}
  {g_bank[0].u_high.u_macro g_bank[1].u_high.u_macro}
} {
  set pair {}
  foreach name $names {
    if {![dict exists $by_name $name]} {
      error "register file $name not found"
    }
    lappend pair [dict get $by_name $name]
  }
  lappend pairs $pair
}
set masters {}
foreach pair $pairs {
  foreach inst $pair {
    lappend masters [[$inst getMaster] getName]
  }
}
if {$masters ne {fakeregfile_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_64x64 fakeregfile_128x64 fakeregfile_128x64}} {
  error "unexpected register file masters: $masters"
}

set core [rect_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set index 0
foreach pair $pairs {
  set centre [expr {$core_x0 + $core_width * ($index + 1) / 4.0}]
  lassign $pair west east
  set west_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set x [expr {$core_x0 + round(($centre - $west_width - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name [$west getName] -location [list $x $core_y0] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $west_width}] $core_y0] -orientation MY
  incr index
}

# pin-side keep-out: no logic for the depth that five hold buffers on every
# macro input need at 60% density; repair may still place buffers there
set hold_buffer_area [expr {[[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth] * $row_height / $dbu}]
foreach pair $pairs {
  foreach inst $pair side {west east} {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set box [rect_um [$inst getBBox]]
    set height [expr {[lindex $box 3] - [lindex $box 1]}]
    set depth [expr {ceil(5 * $inputs * $hold_buffer_area / ($height * 0.6) / $site_width) * $site_width}]
    if {$side eq "west"} {
      set x0 [expr {[lindex $box 0] - $depth}]
      set x1 [lindex $box 0]
    } else {
      set x0 [lindex $box 2]
      set x1 [expr {[lindex $box 2] + $depth}]
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round([lindex $box 1] * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round([lindex $box 3] * $dbu)}]]
    $blockage setSoft
    puts "keep-out [$inst getName]: $side side, [format %.2f $depth] um for $inputs inputs"
  }
}

# pins: link 0 lanes on the north edge and link 1 lanes on the south edge,
# each with rx and tx of one bit side by side; the rest on the west edge
foreach link {0 1} edge {north south} {
  set order {}
  foreach rx [bus_bits rx${link}_lanes*] tx [bus_bits tx${link}_lanes*] {
    lappend order $rx $tx
  }
  place_pin_column $order $edge $core_x0 $core_x1 {M5}
}
set west {core_clk core_rst scan_en test_mode}
foreach group {scan_in* scan_out* cmd0_* cmd1_* park_* drain_entry*} {
  foreach name [bus_bits $group] {
    if {[lsearch $west $name] < 0} {
      lappend west $name
    }
  }
}
place_pin_column $west west $core_y0 $core_y1 {M4 M6}

# rows around the register files keep their taps
insert_taps 1.08 0.54

save_stage floorplan
