# Vias of a macro grid onto the register files' M4 supply pins.
#
# The register files' M4 supply pins are 0.096 um tall, an even multiple of
# M4's minimum width (0.024 um), which the deck's M4.W.3 forbids; the
# register files have no layout, so in the stream each two-cut via of the
# macro grid onto such a pin stands alone as its M4 enclosure (0.216 x
# 0.096 um). Each such via is replaced by a copy with one cut and an M4
# enclosure of three minimum widths (0.072 um) from the pin's lower edge,
# inside the pin, with the cut 0.012 um inside the enclosure's upper edge
# and more above its lower one. Returns the number of vias replaced.
# The replacement has one cut where the grid's via has two, which the level
# makes up for with more straps over its register files (flow/are_slice/pdn.tcl).
proc odd_pin_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set unit [$m4 getWidth]
  # the macros' M4 supply pin boxes in the block's coordinates
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      error "odd_pin_vias: [$inst getName] stands $orient"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { continue }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4} { continue }
          if {$orient in {MY R180}} {
            set x0 [expr {[$bbox xMax] - [$box xMax]}]
            set x1 [expr {[$bbox xMax] - [$box xMin]}]
          } else {
            set x0 [expr {[$bbox xMin] + [$box xMin]}]
            set x1 [expr {[$bbox xMin] + [$box xMax]}]
          }
          if {$orient in {MX R180}} {
            set y0 [expr {[$bbox yMax] - [$box yMax]}]
            set y1 [expr {[$bbox yMax] - [$box yMin]}]
          } else {
            set y0 [expr {[$bbox yMin] + [$box yMin]}]
            set y1 [expr {[$bbox yMin] + [$box yMax]}]
          }
          lappend pins [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  array set copies {}
  set replaced 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      set edits {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} { continue }
        set via [$box getBlockVia]
        set m4_box ""
        set cuts {}
        set others {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          set coords [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {$layer eq $m4} {
            set m4_box $coords
          } elseif {[$layer getType] eq "CUT"} {
            lappend cuts [list $layer $coords]
          } else {
            lappend others [list $layer $coords]
          }
        }
        if {$m4_box eq "" || [llength $cuts] == 0} { continue }
        lassign $m4_box x0 y0 x1 y1
        if {($y1 - $y0) % (2 * $unit) != 0} { continue }
        lassign [$box getViaXY] vx vy
        set on_pin 0
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          if {$vx + $x0 >= $px0 && $vx + $x1 <= $px1 && $vy + $y0 == $py0 && $vy + $y1 == $py1} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} { continue }
        set name [$via getName]_odd
        if {![info exists copies($name)]} {
          set copy [odb::dbVia_create $block $name]
          set top [expr {$y0 + 3 * $unit}]
          lassign [lindex $cuts 0] cut_layer cut
          lassign $cut cx0 cy0 cx1 cy1
          set cut_top [expr {$top - $unit / 2}]
          set cut_bottom [expr {$cut_top - ($cy1 - $cy0)}]
          if {$cut_bottom - $y0 < $unit / 2} {
            error "odd_pin_vias: the cut of [$via getName] does not fit in an enclosure of [expr {3 * $unit}]"
          }
          odb::dbBox_create $copy $m4 $x0 $y0 $x1 $top
          odb::dbBox_create $copy $cut_layer $cx0 $cut_bottom $cx1 $cut_top
          foreach other $others {
            lassign $other layer coords
            odb::dbBox_create $copy $layer {*}$coords
          }
          set copies($name) $copy
        }
        lappend edits [list $box $copies($name) $vx $vy [$box getWireShapeType]]
      }
      foreach edit $edits {
        lassign $edit box copy vx vy shape
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $copy $vx $vy $shape
        incr replaced
      }
    }
  }
  return $replaced
}
