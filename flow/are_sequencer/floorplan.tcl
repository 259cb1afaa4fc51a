source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog [file join $flow_root build are_sequencer synth.v]
link_design are_sequencer
read_constraints
replace_scan_flops $plain_flops

# outline: one full-width row of the top
set margin $partition_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $outline_width $outline_height] \
  -core_area [list $margin $margin [expr {$outline_width - $margin}] [expr {$outline_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# pins: all on the west edge; the two headers and their responses face the
# point between the top's link headers, the rest above and below them
set header {}
foreach link {0 1} {
  lappend header rx${link}_valid rx${link}_credit rx${link}_hold
  set header [concat $header [bus_bits rx${link}_hdr*]]
}
set others {core_clk core_rst scan_en test_mode}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $header $name] < 0 && [lsearch -exact $others $name] < 0} {
    lappend others $name
  }
}
set others [concat [lrange $others 0 3] [lsort -dictionary [lrange $others 4 end]]]

set pitch [expr {($core_y1 - $core_y0) / double([llength $header] + [llength $others])}]
set centre [expr {$sequencer_header_y - $origin_y(u_sequencer)}]
set window [expr {$pitch * [llength $header] / 2.0}]
set centre [expr {min(max($centre, $core_y0 + $window), $core_y1 - $window)}]
set header_bottom [expr {$centre - $window}]
set header_top [expr {$centre + $window}]
set below [expr {int(round(($header_bottom - $core_y0) / $pitch))}]
place_pin_column $header west $header_bottom $header_top {M4 M6}
place_pin_column [lrange $others 0 [expr {$below - 1}]] west $core_y0 $header_bottom {M4 M6}
place_pin_column [lrange $others $below end] west $header_top $core_y1 {M4 M6}

# flag table and decision logic: the flag table itself and the whole
# fan-in cone of the accept-or-hold outputs, back to registers and ports
set flags {}
set seen {}
foreach inst [$block getInsts] {
  if {[string match u_flags.* [$inst getName]]} {
    lappend flags $inst
    dict set seen [$inst getName] 1
  }
}
if {[llength $flags] == 0} {
  error "no flag table instances (u_flags.*)"
}
set cone {}
set nets {}
foreach port [get_ports {rx*_credit rx*_hold}] {
  lappend nets [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[dict exists $seen [$cell getName]] || [[$cell getMaster] getType] ne "CORE"} {
        continue
      }
      dict set seen [$cell getName] 1
      lappend cone $cell
      set kind [[$cell getMaster] getName]
      if {[string match {DFF*} $kind] || [string match {SDF*} $kind] || [string match {ICG*} $kind]} {
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set nets $next
}

# two exclusive fences at the west end, each at 72% density over the core
# height: the flag rows against the header pins, and the rest of the cone
# east of them. In one fence the placer put the flag rows of B0 up to 86 um
# from the header pins, and at 65% the drain candidate paths, which leave
# the cone and return to it, missed by 99 ps in the wider fence of A0.
set dbu [$block getDbUnitsPerMicron]
set fence_x $core_x0
foreach name {flag_table accept_hold} members [list $flags $cone] {
  set fence_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set fence_area [expr {$fence_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set fence_width [expr {ceil($fence_area / (0.72 * ($core_y1 - $core_y0)) / $site_width) * $site_width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($fence_x * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%s fence: %d cells, %.0f um2, %.2f um wide from x = %.2f um" $name [llength $members] $fence_area $fence_width $fence_x]
  set fence_x [expr {$fence_x + $fence_width}]
}

insert_taps 1.08 0.54

save_stage floorplan
