# writes the database of one fault into CASE_DIR, read from the databases in
# SOURCE; the case folder holds links to the unchanged ones
source [file join [file dirname [info script]] .. .. scripts floorplan_measures.tcl]

set fault $::env(FAULT)
set revision $::env(REVISION)
set stage $::env(STAGE)
set source $::env(SOURCE)
set case_dir $::env(CASE_DIR)

# the specification's planned size, as the check takes it
set planned_cells 135000

proc source_path {level file} {
  global source revision
  return [file join $source $level $revision $file.odb]
}

# the database to change is the session's own; the rest are read for counts
proc open_changed {level file} {
  read_db [source_path $level $file]
  return [ord::get_db_block]
}

proc open_unchanged {level file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [source_path $level $file]
  return [[$db getChip] getBlock]
}

# the new file replaces the link in the case folder, never the database
# behind it
proc save {level file} {
  global case_dir revision fault
  set path [file join $case_dir $level $revision $file.odb]
  write_db $path.new
  file rename -force $path.new $path
  puts "planted $fault in $path"
}

proc swap_to_slvt {block count} {
  set db [$block getDataBase]
  set swapped 0
  foreach inst [$block getInsts] {
    if {$swapped >= $count} {
      break
    }
    set master [$inst getMaster]
    if {![logic_cell $master] || [string match *_SL [$master getName]]} {
      continue
    }
    set twin [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  if {$swapped < $count} {
    error "only $swapped of $count cells could take an SLVT master"
  }
  puts "$swapped cells swapped to SLVT"
}

proc slvt_share {level share} {
  global stage
  set block [open_changed $level $stage]
  lassign [cell_census $block] cells slvt
  swap_to_slvt $block [expr {int(ceil($share * $cells)) - $slvt}]
  save $level $stage
}

# counts of the whole engine: the top's own cells and every partition
# placement, each level's census as a list
proc engine_census {} {
  global stage
  foreach level {are_slice are_sequencer are_top} {
    set census($level) [cell_census [open_unchanged $level $stage]]
  }
  set top [open_unchanged are_top $stage]
  lassign $census(are_top) cells slvt
  set copies [dict create]
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set part [[$inst getMaster] getName]
      dict incr copies $part
      incr cells [lindex $census($part) 0]
      incr slvt [lindex $census($part) 1]
    }
  }
  return [list $cells $slvt [dict get $copies are_slice]]
}

proc add_cells {block master_name count} {
  set master [[$block getDataBase] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master planted_$index
  }
  puts "$count cells of $master_name added"
}

proc remove_cells {block count} {
  set doomed {}
  foreach inst [$block getInsts] {
    if {[llength $doomed] >= $count} {
      break
    }
    if {[logic_cell [$inst getMaster]]} {
      lappend doomed $inst
    }
  }
  foreach inst $doomed {
    odb::dbInst_destroy $inst
  }
  puts "[llength $doomed] cells removed"
}

# total cell count moved to a share of the plan: cells added to the top, or
# taken from the slice, which counts once for each placement
proc cell_total {fraction} {
  global planned_cells stage
  lassign [engine_census] cells slvt slices
  set change [expr {int(round($fraction * $planned_cells)) - $cells}]
  if {$change > 0} {
    add_cells [open_changed are_top $stage] BUFx2_ASAP7_75t_R $change
    save are_top $stage
  } else {
    remove_cells [open_changed are_slice $stage] [expr {int(ceil(-$change / double($slices)))}]
    save are_slice $stage
  }
}

# cells added until the rule's limit is passed by a point: a0 is held at its
# floorplan, b0 at the stage as well
proc utilization_over {level target ceiling} {
  global revision stage
  set file [expr {$revision eq "a0" ? "floorplan" : $stage}]
  set limit [expr {$revision eq "a0" ? $target + 1.0 : $ceiling}]
  set block [open_changed $level $file]
  set with_scan [lindex [utilization_of $block] 1]
  set master [[$block getDataBase] findMaster BUFx24_ASAP7_75t_R]
  set core [$block getCoreArea]
  set area [expr {($limit + 1.0 - $with_scan) / 100.0 * [$core dx] * double([$core dy])}]
  add_cells $block BUFx24_ASAP7_75t_R [expr {max(1, int(ceil($area / ([$master getWidth] * double([$master getHeight])))))}]
  save $level $file
}

# a reserved M7 track in the middle of the die, its neighbour on the top's
# own grid, a height in the middle of the die and half the wire width
proc reserved_track {block} {
  set reserved [lindex [m7_reservation $block] 1]
  set m7 [[[$block getDataBase] getTech] findLayer M7]
  set x [lindex $reserved [expr {[llength $reserved] / 2}]]
  set die [$block getDieArea]
  return [list $x [expr {$x + [$m7 getPitchX]}] [expr {([$die yMin] + [$die yMax]) / 2}] $m7 [expr {[$m7 getWidth] / 2}]]
}

# a signal wire of a net of its own, 2 um up M7, with a patch if one is
# given
proc planted_wire {block m7 x y patch} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create [odb::dbNet_create $block planted_wire]]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x $y
  if {$patch ne {}} {
    $encoder addRect {*}$patch
  }
  $encoder addPoint $x [expr {$y + 2000}]
  $encoder end
}

switch $fault {
  slvt_slice {
    slvt_share are_slice 0.33
  }
  slvt_slice_under {
    slvt_share are_slice 0.31
  }
  slvt_sequencer {
    slvt_share are_sequencer 0.33
  }
  slvt_top {
    slvt_share are_top 0.33
  }
  slvt_total {
    lassign [engine_census] cells slvt slices
    set block [open_changed are_slice $stage]
    swap_to_slvt $block [expr {int(ceil((ceil(0.33 * $cells) - $slvt) / double($slices)))}]
    save are_slice $stage
  }
  utilization_slice {
    utilization_over are_slice 50.0 56.0
  }
  utilization_sequencer {
    utilization_over are_sequencer 56.0 62.0
  }
  channels {
    set block [open_changed are_top $stage]
    set inst [$block findInst u_slice1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
    save are_top $stage
  }
  m7_track - m7_supply - m7_via - m7_wire - m7_patch - m7_pin {
    set block [open_changed are_top $stage]
    lassign [reserved_track $block] x neighbour y m7 half
    set vdd [$block findNet VDD]
    switch $fault {
      m7_track {
        [$block findTrackGrid $m7] addGridPatternX $x 1 [$m7 getPitchX]
      }
      m7_supply {
        odb::dbSBox_create [odb::dbSWire_create $vdd ROUTED] $m7 \
          [expr {$x - $half}] [expr {$y - 40}] [expr {$x + $half}] [expr {$y + 40}] STRIPE
      }
      m7_via {
        odb::dbSBox_create [odb::dbSWire_create $vdd ROUTED] [[[$block getDataBase] getTech] findVia VIA67] $x $y STRIPE
      }
      m7_wire {
        planted_wire $block $m7 $x $y {}
      }
      m7_patch {
        # the segment keeps to the top's own track, and only its patch
        # reaches over the reserved one
        planted_wire $block $m7 $neighbour $y [list [expr {$x - $neighbour}] -40 $half 40]
      }
      m7_pin {
        set bpin [odb::dbBPin_create [odb::dbBTerm_create [odb::dbNet_create $block planted_pin] planted_pin]]
        set top_edge [[$block getDieArea] yMax]
        odb::dbBox_create $bpin $m7 [expr {$x - $half}] [expr {$top_edge - 128}] [expr {$x + $half}] $top_edge
        $bpin setPlacementStatus PLACED
      }
    }
    save are_top $stage
  }
  cell_count_high {
    cell_total 1.12
  }
  cell_count_low {
    cell_total 0.88
  }
  cell_count_within {
    cell_total 1.05
  }
  corrupt_top {
    set path [file join $case_dir are_top $revision $stage.odb]
    set input [open [source_path are_top $stage] rb]
    set output [open $path.new wb]
    puts -nonewline $output [read $input 3000000]
    close $input
    close $output
    file rename -force $path.new $path
    puts "cut the top's database in $case_dir to 3 MB"
  }
  missing_top {
    file delete [file join $case_dir are_top $revision $stage.odb]
    puts "removed the top's database from $case_dir"
  }
  default {
    error "unknown fault $fault"
  }
}
