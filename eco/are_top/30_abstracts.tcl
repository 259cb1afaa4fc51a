# the partitions' M6 obstruction, once the top is routed. The top reads each
# partition's abstract without it, since FastRoute takes a block's M6
# obstruction as blocking M7 too, and blocks M6 over the partition with
# obstructions of its own (flow/are_top/floorplan.tcl). After the detailed
# route the masters take back the abstract's M6 obstruction and the top's
# own obstructions go, so that the database holds each partition as its
# abstract gives it (sign-off's macros check compares them)
proc eco_after_route {} {
  global flow_root revision
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m6 [$tech findLayer M6]
  foreach part {are_slice are_sequencer} {
    set master [$db findMaster $part]
    if {$master eq "NULL"} {
      error "no master $part in the top"
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m6} {
        error "$part already has an M6 obstruction"
      }
    }
    set lef [view_file $part .lef]
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set section ""
    set layer ""
    set count 0
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -glob -- [lindex $words 0] {
        OBS {set section obs; set layer ""}
        END {set section ""}
        LAYER {set layer [lindex $words 1]}
      }
      if {$section eq "obs" && $layer eq "M6" && [lindex $words 0] eq "RECT"} {
        lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $master $m6 $x0 $y0 $x1 $y1
        incr count
      }
    }
    if {$count == 0} {
      error "no M6 obstruction in $lef"
    }
    puts "eco: $part takes back $count M6 obstruction rectangles from $lef"
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "eco: $removed M6 obstructions of the top removed"
}
