# drivers over the slew limit on the routed wires, at shift's load of 10 fF
# on every output, are sized up within their family until they meet 90% of
# Liberty's 320 ps. Sign-off of the top built on slice e8 (before this
# round) found 4 pins over 320 ps at SS in func and 65 in shift: the INVx1
# drivers of link outputs that stand about 100 um from their port on the
# west edge (_5338_ before link0_tx_flit[444]: 415 ps in shift, 338 ps in
# func), rx0_flit[462]_reg/QN and the input of slew_split_418421. The first
# round's electrical change had read them within its margin on its own
# estimate. An input pin over the limit takes the driver of its net.
# Only sizes change here, no buffer is inserted, since a buffer inserted
# after a cell was resized on parasitics read from SPEF stops the installed
# OpenROAD (EST-0104, eco/are_top/15_slew.tcl)
set_load 10 [all_outputs]
set_max_transition [expr {320.0 * (100 - $slew_margin) / 100}] [current_design]

# the next larger drive of the same cell and threshold voltage, or nothing
proc next_drive {master_name} {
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

# the nets that this round changed so far keep the route's extraction of
# their old shape, so their pins are left to the final stage's timing
set round_nets [dict create]
foreach name [dict keys [changed_nets]] {
  dict set round_nets [string map {\\ {}} $name] 1
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}
set sized_up 0
set skipped [dict create]
set left {}
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  read_routed_parasitics
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  set drivers [dict create]
  set skipped [dict create]
  set partition_pins 0
  set over 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    incr over
    # a name without a hierarchy separator is one of the top's ports
    if {[string first / $pin_name] < 0} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm eq "NULL"} {
        error "eco: no port $pin_name from the slew report"
      }
      set db_net [$bterm getNet]
    } else {
      set split [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$split - 1}]]
      if {![dict exists $insts_by_name $inst_name]} {
        error "eco: no instance $inst_name from the slew report"
      }
      # a partition's pin has no Liberty limit, and the limit set here on the
      # design reaches it too: those pins are left to the partition pins'
      # buffers (20_partition_pins.tcl) and to flat timing
      if {[[[dict get $insts_by_name $inst_name] getMaster] isBlock]} {
        incr partition_pins
        continue
      }
      set iterm [[dict get $insts_by_name $inst_name] findITerm [string range $pin_name [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net at $pin_name from the slew report"
      }
      set db_net [$iterm getNet]
    }
    if {[dict exists $round_nets [string map {\\ {}} [$db_net getName]]]} {
      dict set skipped $pin_name 1
      continue
    }
    set output [$db_net getFirstOutput]
    if {$output eq "NULL" || [[[$output getInst] getMaster] isBlock]} {
      lappend left $pin_name
      continue
    }
    set driver [sta::find_pin "[string map {\\ {}} [[$output getInst] getName]]/[[$output getMTerm] getName]"]
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
  puts "eco: output slew pass $pass: $over pins over [format %.0f [expr {320.0 * (100 - $slew_margin) / 100}]] ps ([dict size $skipped] of them on nets changed in this round, $partition_pins at partition pins), [dict size $drivers] drivers to size up"
  if {[dict size $drivers] == 0} {
    break
  }
  set changes 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    set larger [next_drive $master]
    if {$larger eq ""} {
      lappend left $name
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    puts "eco: $name $master to $larger"
    incr changes
    incr sized_up
  }
  if {$changes == 0} {
    break
  }
}
set left [lsort -unique $left]
estimate_parasitics -placement
read_routed_parasitics
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set report [sta::redirect_string_end]
puts "eco: $sized_up sizes raised for slew; [regexp -all {\(VIOLATED\)} $report] pins still over, of whose drivers [llength $left] have no larger size: [join $left]"
read_constraints
set_propagated_clock [all_clocks]
