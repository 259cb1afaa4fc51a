# measures of a placed or routed level, shared by the floorplan check and the
# target check; each works on the block that it is given

set passed 0
set failed 0
set skipped 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# utilization as sign-off measures it, cells, taps and macros over the core,
# and again with every flop at its scan twin's size; fill and decap cells are
# left out
proc utilization_of {target_block} {
  set scan_width [[[$target_block getDataBase] findMaster SDFHx1_ASAP7_75t_R] getWidth]
  set scale [expr {double([$target_block getDbUnitsPerMicron]) ** 2}]
  set area 0.0
  set scan_area 0.0
  foreach inst [$target_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell [expr {[$master getWidth] * double([$master getHeight])}]
    set area [expr {$area + $cell}]
    if {[string match DFFHQN* [$master getName]]} {
      set cell [expr {$scan_width * double([$master getHeight])}]
    }
    set scan_area [expr {$scan_area + $cell}]
  }
  set core [$target_block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  return [list [expr {100 * $area / $core_area}] [expr {100 * $scan_area / $core_area}]]
}

# a0 is held to its starting utilization, b0 to its ceiling at the start and
# at the stage given
proc utilization_rule {revision start_block stage_block target ceiling stage_label} {
  lassign [utilization_of $start_block] start_measured start_scan
  lassign [utilization_of $stage_block] measured with_scan
  if {$revision eq "a0"} {
    set ok [expr {abs($start_scan - $target) <= 1.0}]
    set rule "starting utilization within a point of $target%"
  } else {
    set ok [expr {$start_scan <= $ceiling && $with_scan <= $ceiling}]
    set rule "at most $ceiling% with scan flops at the start and $stage_label"
  }
  return [list $ok [format "%.1f%% at the floorplan with scan flops (%.1f%% without), %.1f%% %s (%.1f%% with scan flops), %s" \
    $start_scan $start_measured $measured $stage_label $with_scan $rule]]
}

# partition rows of the top, north to south, and the channels between them
proc partition_rows {top_block} {
  set dbu [expr {double([$top_block getDbUnitsPerMicron])}]
  set stack {}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend stack [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set stack [lsort -real -index 2 $stack]

  # every stretch of a partition's north edge faces the nearest partition
  # above it; the channel there is the gap between the two
  set widest 0.0
  set narrowest 1e9
  foreach lower $stack {
    lassign $lower lower_name x0 y0 x1 y1
    set cuts [list $x0 $x1]
    foreach upper $stack {
      lassign $upper name ux0 uy0 ux1 uy1
      if {$uy0 >= $y1} {
        lappend cuts [expr {max($x0, min($x1, $ux0))}] [expr {max($x0, min($x1, $ux1))}]
      }
    }
    set cuts [lsort -real -unique $cuts]
    for {set index 1} {$index < [llength $cuts]} {incr index} {
      set middle [expr {([lindex $cuts [expr {$index - 1}]] + [lindex $cuts $index]) / 2.0}]
      set gap ""
      foreach upper $stack {
        lassign $upper name ux0 uy0 ux1 uy1
        if {$uy0 >= $y1 && $ux0 <= $middle && $ux1 >= $middle} {
          set here [expr {$uy0 - $y1}]
          if {$gap eq "" || $here < $gap} {
            set gap $here
          }
        }
      }
      if {$gap ne ""} {
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
      }
    }
  }
  set order [lreverse [lmap row $stack {lindex $row 0}]]
  return [list $order $narrowest $widest]
}

# the kit's M7 tracks over the die that the top's own track grid leaves out
proc m7_reservation {top_block} {
  set m7 [[[$top_block getDataBase] getTech] findLayer M7]
  set pitch [$m7 getPitchX]
  set offset [expr {round(0.016 * [$top_block getDbUnitsPerMicron])}]
  set die [$top_block getDieArea]
  set kit_tracks [expr {([$die xMax] - $offset) / $pitch + 1}]
  set grid_m7 [$top_block findTrackGrid $m7]
  set own {}
  if {$grid_m7 ne "NULL"} {
    for {set pattern 0} {$pattern < [$grid_m7 getNumGridPatternsX]} {incr pattern} {
      lassign [$grid_m7 getGridPatternX $pattern] origin lines step
      for {set line 0} {$line < $lines} {incr line} {
        lappend own [expr {$origin + $line * $step}]
      }
    }
  }
  set own [lsort -integer -unique $own]
  set reserved {}
  set index 0
  for {set x $offset} {$x <= [$die xMax]} {incr x $pitch} {
    if {$index < [llength $own] && [lindex $own $index] == $x} {
      incr index
    } else {
      lappend reserved $x
    }
  }
  set even 1
  for {set i 1} {$i < [llength $reserved]} {incr i} {
    if {[lindex $reserved $i] - [lindex $reserved [expr {$i - 1}]] != 3 * $pitch} {
      set even 0
    }
  }
  return [list $kit_tracks $reserved $even $own]
}

# spans {x0 x1} that come within the clearance of a reserved track
proc reserved_hits {spans reserved clearance} {
  set hits {}
  foreach span $spans {
    lassign $span x0 x1
    set below [lsearch -sorted -integer -bisect $reserved [expr {$x0 - $clearance}]]
    set next [lindex $reserved [expr {$below + 1}]]
    if {$next ne "" && $next < $x1 + $clearance} {
      lappend hits $span
    }
  }
  return $hits
}

# standard logic cells of a level, tie cells included; taps, fill, decaps
# and blocks are left out
proc logic_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc cell_census {target_block} {
  set cells 0
  set slvt 0
  foreach inst [$target_block getInsts] {
    set master [$inst getMaster]
    if {[logic_cell $master]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [list $cells $slvt]
}
