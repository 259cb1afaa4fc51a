# drivers left over the slew or load limit on their routed wires.
# repair_design times its fix of a net on the placement's estimate, which
# runs short of the extracted route, so on the routed slice of A0 it counted
# 15 nets repaired and changed none of them. A driver over the limit is
# sized up within its family, or gets a buffer beside it where the family
# has no larger size, and the far loads of a net whose driver is within it
# get a buffer of their own.
set electrical_limit [expr {320.0 * (100 - $slew_margin) / 100}]
set_max_transition $electrical_limit [current_design]

set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}

# The load is read against the same margin under each pin's own limit. The
# installed OpenROAD lists no capacitance violator (report_check_types
# -max_capacitance -violators prints nothing and its violation count reads 0
# while the worst pin's own check reads VIOLATED: _24922_/Y at 23.40 fF
# against 23.04 fF on slice run e8, which sign-off failed), so the loads come
# from the list of the pins with the least capacitance slack, and the stage
# stops if the last pin of that list is itself within the margin
set load_share [expr {(100 - $slew_margin) / 100.0}]
set load_count 5000
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set report [sta::redirect_string_end]
sta::redirect_string_begin
report_check_types -max_capacitance -max_count $load_count -no_line_splits
set load_report [sta::redirect_string_end]
set over_load {}
set listed 0
set last_share 0.0
foreach line [split $load_report \n] {
  if {![regexp {^(\S+/\w+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((VIOLATED|MET)\)} $line -> pin limit load]} {
    continue
  }
  incr listed
  set last_share [expr {$limit > 0 ? $load / $limit : 0.0}]
  if {$last_share > $load_share} {
    lappend over_load "$pin $limit $load 0 (VIOLATED)"
  }
}
if {$listed == 0} {
  error "eco: no pin in the capacitance list"
}
if {$listed == $load_count && $last_share > $load_share} {
  error "eco: the $load_count pins listed by capacitance slack all lie within the margin; the list is too short"
}
puts "eco: [llength $over_load] of $listed pins listed by capacitance slack over [format %.0f [expr {100 * $load_share}]]% of their limit"
set drivers [dict create]
set far_loads [dict create]
foreach line [concat [split $report \n] $over_load] {
  if {![regexp {^(\S+)/(\w+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  if {![dict exists $names $inst_name]} {
    continue
  }
  set iterm [[dict get $names $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"
      || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    dict set drivers [[$driver getInst] getName] [list [$driver getInst] $net]
  } else {
    dict lappend far_loads [$net getName] [list $iterm "$inst_name/$pin_name"]
  }
}

# the next larger drive of the same cell and threshold voltage, or nothing
proc larger_cell {master_name} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive fast vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> size]} {
      continue
    }
    if {$size > $drive && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

set sized 0
set buffered 0
dict for {name entry} $drivers {
  lassign $entry inst net
  set larger [larger_cell [[$inst getMaster] getName]]
  if {$larger ne ""} {
    puts "eco: [$inst getName] [[$inst getMaster] getName] to $larger"
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$larger] 0]
    incr sized
  } else {
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    puts "eco: buffer after [$inst getName] on [$net getName]"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [string map {\\ {}} [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
    incr buffered
  }
}

# where the driver itself is within the limit, the wire to the far loads is
# too long: those loads get a buffer of their own at their centre
set split 0
dict for {net_name loads} $far_loads {
  set net [$block findNet $net_name]
  if {[dict exists $drivers [[[$net getFirstOutput] getInst] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach load $loads {
    lassign $load iterm pin
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [sta::find_pin $pin]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $loads]
  puts "eco: buffer for $count far loads of $net_name"
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [string map {\\ {}} $net_name] -load_pins $pins \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name slew_split_$split -net_name slew_split_net_$split
  incr split
}
puts "eco: [dict size $far_loads] nets with far loads over the limit, $split split"
puts "eco: [dict size $drivers] drivers over [format %.0f $electrical_limit] ps or their load limit, $sized sized up, $buffered buffered"
estimate_parasitics -placement
read_routed_parasitics

# a buffer costs its path some delay, so setup is repaired once more, without
# taking buffers out or sizing cells down, which would undo the above
if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling \
  -skip_buffer_removal -skip_size_down} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
}
report_check_types -max_slew -violators > [file join $stage_dir $eco_to.electrical.rpt]
report_check_types -max_capacitance -max_count 20 >> [file join $stage_dir $eco_to.electrical.rpt]
report_stage_timing $eco_to.electrical
report_hold_timing $eco_to.electrical
