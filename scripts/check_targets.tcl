# holds the three levels of one revision, at one stage of the flow, to the
# targets that sign-off does not measure; REVISION and STAGE name them and
# CHECK_BUILD may point at another build folder
source [file join [file dirname [info script]] floorplan_measures.tcl]

set revision [string tolower [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a0"}]]
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set build [file normalize [file join [file dirname [info script]] .. build]]
if {[info exists ::env(CHECK_BUILD)] && $::env(CHECK_BUILD) ne ""} {
  set build [file normalize $::env(CHECK_BUILD)]
}
if {$revision ni {a0 b0}} {
  error "unknown revision $revision"
}
puts "targets of $revision at $stage: $build"

# databases: every level at the stage, and each partition's floorplan for
# its starting utilization
foreach level {are_slice are_sequencer are_top} {
  set files [lsort -unique [expr {$level eq "are_top" ? [list $stage] : [list $stage floorplan]}]]
  foreach file $files {
    set path [file join $build $level $revision $file.odb]
    set paths($level,$file) $path
    if {![file readable $path]} {
      continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
      puts "cannot read $path: $message"
      continue
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [[$chip getBlock] getName] ne $level} {
      puts "$path holds no block named $level"
      continue
    }
    set blocks($level,$file) [$chip getBlock]
  }
}

proc have {name args} {
  global blocks paths
  foreach key $args {
    if {![info exists blocks($key)]} {
      verdict 0 $name "no readable database of [lindex [split $key ,] 0] at $paths($key)"
      return 0
    }
  }
  return 1
}

# SLVT share of each level alone
foreach level {are_slice are_sequencer are_top} {
  if {![have slvt_$level $level,$stage]} {
    continue
  }
  lassign [cell_census $blocks($level,$stage)] cells slvt
  if {$cells == 0} {
    verdict 0 slvt_$level "no standard cells in the database"
    continue
  }
  set census($level) [list $cells $slvt]
  set own [expr {$level eq "are_top" ? " of the top's own" : ""}]
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= 32.0}] slvt_$level [format "%d of %d cells%s (%.1f%%), at most 32%%" $slvt $cells $own $share]
}

# the whole engine: the top's own cells and each partition once for every
# placement of it
set parts {}
set composition ""
if {[info exists census(are_top)]} {
  lassign $census(are_top) total_cells total_slvt
  foreach inst [$blocks(are_top,$stage) getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict incr parts [[$inst getMaster] getName]
    }
  }
  if {[lsort -stride 2 $parts] ne {are_sequencer 1 are_slice 4}} {
    set composition "the top holds [expr {$parts eq "" ? "no partition" : $parts}], not four slices and the sequencer"
  }
  dict for {part copies} $parts {
    if {![info exists census($part)]} {
      set composition "no cell count of $part"
      continue
    }
    lassign $census($part) cells slvt
    incr total_cells [expr {$copies * $cells}]
    incr total_slvt [expr {$copies * $slvt}]
  }
} else {
  set composition "no cell count of the top"
}

if {$composition ne ""} {
  verdict 0 slvt_total $composition
} else {
  set share [expr {100.0 * $total_slvt / $total_cells}]
  verdict [expr {$share <= 32.0}] slvt_total \
    [format "%d of %d cells of the top with its partitions (%.1f%%), at most 32%%" $total_slvt $total_cells $share]
}

# placed size against the specification's planned 135,000 cells, which it
# gives without a tolerance; 10% either way is taken as the bar
set planned 135000
set original_plan 121000
if {$composition ne ""} {
  verdict 0 cell_count $composition
} else {
  set deviation [expr {100.0 * ($total_cells - $planned) / $planned}]
  set against_original [expr {100.0 * ($total_cells - $original_plan) / $original_plan}]
  verdict [expr {abs($deviation) <= 10.0}] cell_count \
    [format "%d cells (4 x %d slice, %d sequencer, %d top's own), %+.1f%% from the planned %d, at most 10%% either way (%+.1f%% from the original plan of %d)" \
      $total_cells [lindex $census(are_slice) 0] [lindex $census(are_sequencer) 0] [lindex $census(are_top) 0] \
      $deviation $planned $against_original $original_plan]
}

# utilization of the partitions: a0 at its starting figure, b0 under its
# ceiling
foreach level {are_slice are_sequencer} target {50.0 56.0} ceiling {56.0 62.0} {
  if {![have utilization_$level $level,floorplan $level,$stage]} {
    continue
  }
  lassign [utilization_rule $revision $blocks($level,floorplan) $blocks($level,$stage) $target $ceiling "at $stage"] ok detail
  verdict $ok utilization_$level $detail
}

# channels between the partition rows
if {[have channels are_top,$stage]} {
  lassign [partition_rows $blocks(are_top,$stage)] order narrowest widest
  verdict [expr {[llength $order] == 5 && $widest <= 12.0 && $narrowest > 0}] channels \
    [format "%d rows north to south (%s), %.2f to %.2f um apart, at most 12" [llength $order] [join $order] $narrowest $widest]
}

# M7 reservation: every third track of the kit's M7 grid is free of the
# top's tracks and of every shape of the top on M7
proc on_layer {box layer} {
  set tech_layer [$box getTechLayer]
  return [expr {$tech_layer ne "NULL" && [$tech_layer getName] eq $layer}]
}

proc via_spans {via x layer} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set via_cache($via) {}
    foreach box [$via getBoxes] {
      if {[on_layer $box $layer]} {
        lappend via_cache($via) [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lmap span $via_cache($via) {list [expr {[lindex $span 0] + $x}] [expr {[lindex $span 1] + $x}]}]
}

# the path iterator returns segments and vias but not the router's patches,
# so the patches are decoded apart, their offsets read from the raw wire
proc wire_spans {wire layer} {
  set spans {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend spans {*}[via_spans $via $x $layer]
      } elseif {[on_layer $shape $layer]} {
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }

  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 2}]]]
    }
  }
  if {[llength $patches] > 0} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign [lindex $patches $count] dx1 dx2
        incr count
        if {[[$decoder getLayer] getName] eq $layer} {
          set x [lindex [$decoder getPoint] 0]
          lappend spans [list [expr {$x + min($dx1, $dx2)}] [expr {$x + max($dx1, $dx2)}]]
        }
      }
    }
  }
  return $spans
}

proc m7_shapes {top} {
  set shapes [dict create "special wires" {} "signal wires" {} pins {} obstructions {} "cell geometry" {}]
  foreach net [$top getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          dict lappend shapes "special wires" {*}[via_spans $via [lindex [$box getViaXY] 0] M7]
        } elseif {[on_layer $box M7]} {
          dict lappend shapes "special wires" [list [$box xMin] [$box xMax]]
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      dict lappend shapes "signal wires" {*}[wire_spans [$net getWire] M7]
    }
  }
  foreach bterm [$top getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[on_layer $box M7]} {
          dict lappend shapes pins [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach obstruction [$top getObstructions] {
    set box [$obstruction getBBox]
    if {[on_layer $box M7]} {
      dict lappend shapes obstructions [list [$box xMin] [$box xMax]]
    }
  }

  # a cell or partition with anything on M7 counts with its whole outline
  set on_m7 [dict create]
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {![dict exists $on_m7 $master]} {
      set found 0
      foreach box [$master getObstructions] {
        if {[on_layer $box M7]} {
          set found 1
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[on_layer $box M7]} {
              set found 1
            }
          }
        }
      }
      dict set on_m7 $master $found
    }
    if {[dict get $on_m7 $master]} {
      set box [$inst getBBox]
      dict lappend shapes "cell geometry" [list [$box xMin] [$box xMax]]
    }
  }
  return $shapes
}

if {[have m7_reservation are_top,$stage]} {
  set top $blocks(are_top,$stage)
  set dbu [$top getDbUnitsPerMicron]
  set m7 [[[$top getDataBase] getTech] findLayer M7]
  lassign [m7_reservation $top] kit_tracks reserved even own
  set share [expr {100.0 * [llength $reserved] / $kit_tracks}]

  # a shape must keep the layer's spacing from a wire of minimum width on
  # the reserved track
  set clearance [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
  set half_width [expr {[$m7 getWidth] / 2}]
  set shapes [m7_shapes $top]
  dict set shapes tracks [lmap x $own {list [expr {$x - $half_width}] [expr {$x + $half_width}]}]
  set total 0
  set hits {}
  dict for {kind spans} $shapes {
    incr total [llength $spans]
    foreach span [reserved_hits $spans $reserved $clearance] {
      lappend hits [format "%s from x %.3f to %.3f um" $kind {*}[lmap x $span {expr {$x / double($dbu)}}]]
    }
  }
  verdict [expr {$even && abs($share - 100.0 / 3) < 0.5 && [llength $hits] == 0}] m7_reservation \
    [format "%d of %d M7 tracks reserved (%.1f%%), every third: %s, %d of %d M7 shapes and tracks of the top on them%s" \
      [llength $reserved] $kit_tracks $share [expr {$even ? "yes" : "no"}] [llength $hits] $total \
      [expr {[llength $hits] ? " ([join [lrange $hits 0 4] {; }])" : ""}]]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
