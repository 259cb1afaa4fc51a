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

# the flag table stands in an exclusive fence against the header pins, at
# 50% density over the core height: without it the placer spread the table
# up to 150 um from the pins, and two fences at 72% (table and decision
# cone) overflowed the global route by 98,526
set flags {}
foreach inst [$block getInsts] {
  if {[string match u_flags.* [$inst getName]]} {
    lappend flags $inst
  }
}
if {[llength $flags] == 0} {
  error "no flag table instances (u_flags.*)"
}
set table_cells [llength $flags]

# synthesis leaves the rows' write logic (the next-state muxes, the line
# decode and the row enables) without the table's name, so global placement
# put it east of the fence and 1,706 nets crossed the fence's edge, where the
# global route overflowed by 580 (runs/route/third_pass.rst). A cell whose
# every load lies in the table joins it, three levels deep, which takes the
# crossing nets to 968
set member {}
foreach inst $flags {
  dict set member [$inst getName] 1
}
for {set level 0} {$level < 3} {incr level} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $member [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        incr outside
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[dict exists $member [[$load getInst] getName]]} {
          incr inside
        } else {
          incr outside
        }
      }
    }
    if {$inside > 0 && $outside == 0} {
      lappend joined $inst
    }
  }
  foreach inst $joined {
    dict set member [$inst getName] 1
    lappend flags $inst
  }
  puts "flag_table fence: write logic level $level, [llength $joined] cells join"
}
set dbu [$block getDbUnitsPerMicron]
set fence_area 0.0
foreach inst $flags {
  set master [$inst getMaster]
  set fence_area [expr {$fence_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set fence_width [expr {ceil($fence_area / (0.50 * ($core_y1 - $core_y0)) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block flag_table]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x0 + $fence_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region flag_table]
foreach inst $flags {
  $group addInst $inst
}
puts [format "flag_table fence: %d cells (%d of the table), %.0f um2, %.2f um wide" [llength $flags] $table_cells $fence_area $fence_width]

insert_taps 1.08 0.54

save_stage floorplan
