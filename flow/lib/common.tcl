# procedures shared by the three levels

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set revision [string tolower $::env(REVISION)]
set stage_dir [file join $flow_root build $level $revision]
file mkdir $stage_dir
set_thread_count $::env(THREADS)
source [file join $flow_root flow lib scan.tcl]

# the stage whose views the top reads for a partition: VIEW_STAGE for both,
# unless SLICE_VIEW_STAGE or SEQUENCER_VIEW_STAGE names another for one
proc view_stage {part} {
  set names [dict create are_slice SLICE_VIEW_STAGE are_sequencer SEQUENCER_VIEW_STAGE]
  foreach name [list [dict get $names $part] VIEW_STAGE] {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
  }
  return final
}

# views of the hardened partitions: routed ones in the revision's folder,
# placed ones (for a top that is only placed) in placed/ below it
proc view_file {part suffix {stage ""}} {
  global flow_root revision
  if {$stage eq ""} {
    set stage [view_stage $part]
  }
  set folder [file join $flow_root build $part $revision]
  if {$stage eq "place"} {
    set folder [file join $folder placed]
  }
  return [file join $folder $part$suffix]
}

proc read_kit {} {
  read_kit_lefs
  read_kit_libs
}

proc read_kit_lefs {} {
  global platform flow_root revision
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach part {are_slice are_sequencer} {
    set view [view_file $part .lef]
    if {[file exists $view]} {
      read_lef $view
    }
  }
}

proc read_kit_libs {{tag SS}} {
  global platform flow_root revision

  # placement is judged at SS; a view is written at each corner alone
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # hardened partitions, for the top
  foreach part {are_slice are_sequencer} {
    set view [view_file $part _$tag.lib]
    if {[file exists $view]} {
      read_liberty $view
    }
  }
}

# reads the SDC and stops on any constraint that matches nothing
proc read_constraints {} {
  global flow_root level
  set sdc [file join $flow_root constraints $level.func.sdc]
  if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $log]
  if {$misses > 0} {
    error "$misses constraints in $sdc match nothing"
  }
  puts "constraints: $sdc"
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # a level may scale the kit's signal layer values to its own extraction,
  # since the kit's come from the correlation of other designs: rc_scale
  # holds a factor for capacitance and one for resistance
  if {[info exists ::rc_scale]} {
    lassign $::rc_scale cap_factor res_factor
    set handle [open $platform/setRC.tcl]
    set scaled 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]
          && $layer ne "M1"} {
        set_layer_rc -layer $layer -resistance [expr {$res * $res_factor}] -capacitance [expr {$cap * $cap_factor}]
        incr scaled
      }
    }
    close $handle
    if {$scaled == 0} {
      error "set_parasitics: no layer values in $platform/setRC.tcl to scale"
    }

    # the placement's estimate reads the signal wires' average values, which
    # take the same factors
    set handle [open $platform/setRC.tcl]
    set text [read $handle]
    close $handle
    if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> res cap]} {
      error "set_parasitics: no signal wire values in $platform/setRC.tcl to scale"
    }
    set_wire_rc -signal -resistance [expr {$res * $res_factor}] -capacitance [expr {$cap * $cap_factor}]
  }

  # the kit leaves M8 and M9 without resistance, which stops drop analysis;
  # these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

proc load_stage {stage} {
  global stage_dir
  read_kit_libs
  read_db [file join $stage_dir $stage.odb]
  set_parasitics
  read_constraints
}

# placed netlist and estimated parasitics for flat timing
proc write_placed_views {} {
  global stage_dir
  write_verilog [file join $stage_dir place.v]
  estimate_parasitics -placement -spef_file [file join $stage_dir place.spef]
}

proc save_stage {stage} {
  global stage_dir
  write_db [file join $stage_dir $stage.odb]
  puts "saved [file join $stage_dir $stage.odb]"
}

# die and core rectangles in microns, lower left and upper right
proc rect_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# a pin on one edge of the die, snapped to its layer's routing grid
proc place_edge_pin {name edge position layer} {
  set block [ord::get_db_block]
  set die [rect_um [$block getDieArea]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double([$block getDbUnitsPerMicron])}]
  set depth [expr {4 * $width}]
  switch $edge {
    west  {set location [list [lindex $die 0] $position]; set size [list $depth $width]}
    east  {set location [list [lindex $die 2] $position]; set size [list $depth $width]}
    north {set location [list $position [lindex $die 3]]; set size [list $width $depth]}
    south {set location [list $position [lindex $die 1]]; set size [list $width $depth]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# spreads pins along one edge in the given order, alternating two layers
proc place_pin_column {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    place_edge_pin $name $edge $position [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
  }
}

# port names of a bus in bit order
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
      lappend bits [list $bit $name]
    } else {
      lappend bits [list -1 $name]
    }
  }
  set names {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# taps on every row within the kit's reach, rows cut around blocks
proc insert_taps {halo_x halo_y} {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y
}

# setup-side checks that the CI target holds the level to
proc check_constraints_complete {} {
  sta::redirect_string_begin
  check_setup -verbose
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set problems [regexp -all -line {^Warning: There (is|are) \d+} $log]
  if {$problems > 0} {
    # CONSTRAINT_GAPS=report lets a level be placed for study while its
    # constraints are still open; the run then says so and is no pass
    if {[info exists ::env(CONSTRAINT_GAPS)] && $::env(CONSTRAINT_GAPS) eq "report"} {
      puts "constraint check NOT PASSED: check_setup found $problems kinds of unconstrained or unclocked objects, placing anyway (CONSTRAINT_GAPS=report)"
    } else {
      error "check_setup found $problems kinds of unconstrained or unclocked objects"
    }
  }
}

proc report_stage_timing {stage} {
  global stage_dir
  set report [file join $stage_dir $stage.timing.rpt]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_wns > $report.wns
  report_tns >> $report.wns
  report_worst_slack -max >> $report.wns
  puts "timing at $stage, slow corner:"
  report_wns
  report_tns
  report_checks -path_delay max -format end -group_path_count 3
}

# partition grid up to M6, with its M6 straps as the block's power pins;
# the M6 pitch and offset keep the straps on the top's M8 lattice
proc build_partition_grid {} {
  global power_pitch
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  define_pdn_grid -name core -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $power_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$power_pitch / 2 - 0.288}] \
    -pitch [expr {2 * $power_pitch}] -offset [expr {$power_pitch / 2 - 0.144}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "supply $net is not connected"
    }
  }
}

# placement settings that no database keeps
proc set_placement_cells {} {
  global routing_layers
  set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

  # a level that sets scan_flop_sizing lets repair size and swap its scan
  # flops among the rising-edge ones
  if {[info exists ::scan_flop_sizing] && $::scan_flop_sizing} {
    unset_dont_use {SDFH*}
  }
}

# global placement and scan stitching
proc global_place_level {density} {
  set_placement_cells

  # a level may ask for routability-driven placement, which inflates the
  # cells where the placer's route estimate is crowded
  set options {}
  if {[info exists ::placement_routability] && $::placement_routability} {
    lappend options -routability_driven
  }

  # the placer's own buffering is not kept: at the default it rebuffered the
  # whole sequencer netlist (+15.6% of area) and raised the target density
  # to 0.99; repair_design buffers what the placement needs
  global_placement -timing_driven -density $density -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0 {*}$options
  global scan_chains
  stitch_scan_chains $scan_chains
}

# repair buffers put inside a fence join its group, so legalization may
# keep them there
proc join_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

# repair of slew and load, legalization, then setup repair on the legal
# placement and legalization of what it added
proc repair_level {setup_margin max_utilization} {
  set_placement_cells
  estimate_parasitics -placement

  # scan_en and test_mode are held constant in both modes' constraints, and
  # repair leaves a constant net alone: they are buffered as plain nets
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -max_utilization $max_utilization
  set_case_analysis 0 $test_ports
  join_fences
  detailed_placement

  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  # repair_timing stops with RSZ-0025 once the ceiling is reached; the
  # placement is then legalized and judged as it stands
  if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization} message]} {
    if {![string match *RSZ-0025* $message]} {
      error $message
    }
    puts "repair_timing stopped at the utilization ceiling of $max_utilization%"
  }
  join_fences
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
}

# measures utilization as sign-off does: cells, taps and macros over the core
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  puts [format "utilization: %.1f%% (%.0f of %.0f um2)" [expr {100 * $area / $core_area}] $area $core_area]
}

# share of SLVT among the standard cells, taps left out; the specification's
# ceiling is 32%
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "slvt: %d of %d cells (%.1f%%), at most 32%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
}
