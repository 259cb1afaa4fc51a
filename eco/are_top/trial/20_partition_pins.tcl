# A trial change round for the routed top, outside the build: make runs
# only eco/are_top/*.tcl and eco/are_top/round2/*.tcl. Copied into
# eco/are_top/round2/ with 30_output_slew.tcl, it runs as part of the
# second round (make build/are_top/a0/eco2.odb). Its runs on the top built on
# slice e8 did not finish the incremental global route: at a limit of
# 150 ps on every partition input pin (690 pin buffers, 274 repeaters) it
# stopped with GRT-0229 while the chains took the west strip's wide M3
# rule, and ran 50 minutes without it; at 320 ps (237 pin buffers) 44
# minutes; on the nets that a partition drives alone (192 pin buffers, 144
# repeaters on 48 nets) 35 minutes, each stopped unfinished
# (runs/route/top_closure.rst, last section). The buffers belong in the
# top's placement, where the placer and the global router can make room.
#
# The partitions' input pins get the slew that their views were written for,
# and the paths from a partition's output to the top's registers get the
# hold that flat timing reads.
#
# A partition's timing view gives each input pin scalar setup and hold
# constraints, written with an ideal edge at the pin (flow/lib/view.tcl
# leaves out the driving cell), and no slew limit. So the top's timing took
# no slew at those pins into account and its repair saw no limit there. On
# the top built on slice e8 the routed wires gave 689 of the 1,329
# partition input pins more than 150 ps of slew at SS, 238 more than 320 ps
# and park_link 1,039 ps at slice 3: the sequencer's port buffer (BUFx4)
# drove 119 fF down the west strip to the four slices. Flat timing of that
# build (scripts/flat_timing.tcl on the final stages) read -136.6 ps of
# setup at slice 3's early register file write data from park_link, where
# the top's timing on the views read +61.5 ps on the same path.
#
# Each pin over the limit on a net that a partition drives (the commands
# from the sequencer to the slices, which no register of the top breaks)
# gets a buffer of its own in front of it, as the partition's constraints
# assume (a BUFx4 drives every input), and the net from the driver to those
# buffers gets a repeater wherever it runs more than a span of wire, along
# the path that the route takes: west to the strip, then north or south
# beside the partitions' pin columns.
set pin_slew_limit 150.0
set repeater_span 80.0
set pin_buffer_cell BUFx4f_ASAP7_75t_R
set repeater_cell BUFx12f_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set column_x [expr {$strip_east - 3.0}]

proc iterm_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the net that now drives a pin, found through the database, since
# insert_buffer may append a number to the names that it is given
proc pin_net_name {iterm} {
  return [string map {\\ {}} [[$iterm getNet] getName]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# the pins over the limit, by net
set over [dict create]
set pin_count 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  foreach iterm [$part getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    incr pin_count
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew eq "" } {
      error "eco: no slew at [$part getName]/[[$iterm getMTerm] getName]"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$slew > $pin_slew_limit && $driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      dict lappend over [[$iterm getNet] getName] $iterm
    }
  }
}
if {$pin_count == 0} {
  error "eco: no partition input pin found"
}
set over_pins 0
dict for {name pins} $over {
  incr over_pins [llength $pins]
}
puts "eco: $over_pins of $pin_count partition input pins over $pin_slew_limit ps of slew on the routed wires and driven by a partition, on [dict size $over] nets"

set pin_buffers 0
set repeaters 0
dict for {net_name pins} $over {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: $net_name, which reaches a partition pin over the slew limit, has no driving pin"
  }
  # a buffer in front of each pin, in the strip beside the pin column
  set targets {}
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    set name pin_buffer_$pin_buffers
    insert_buffer -buffer_cell $pin_buffer_cell -net [pin_net_name $iterm] -load_pins [list [sta_pin $iterm]] \
      -location [list $column_x $y] -buffer_name $name -net_name ${name}_net
    set buffer [[$iterm getNet] getFirstOutput]
    lappend targets [list [[$buffer getInst] findITerm A] $y]
    incr pin_buffers
  }

  # repeaters from the driver along the route's path: west or east along the
  # driver's row to the column, then along the column, each a span from the
  # one before; the buffers beyond a repeater move to its output
  lassign [iterm_xy $driver] driver_x driver_y
  foreach side {-1 1} {
    set x $driver_x
    set y $driver_y
    set side_targets {}
    foreach target $targets {
      lassign $target iterm target_y
      if {($target_y - $driver_y) * $side > 0 || ($target_y == $driver_y && $side == 1)} {
        lappend side_targets $target
      }
    }
    while {1} {
      set across [expr {abs($x - $column_x)}]
      set beyond {}
      foreach target $side_targets {
        lassign $target iterm target_y
        if {$across + abs($target_y - $y) > $repeater_span} {
          lappend beyond $target
        }
      }
      if {[llength $beyond] == 0} {
        break
      }
      if {$across >= $repeater_span} {
        set x [expr {$x + ($column_x > $x ? $repeater_span : -$repeater_span)}]
      } else {
        set x $column_x
        set y [expr {$y + $side * ($repeater_span - $across)}]
      }
      set first [lindex $beyond 0 0]
      set input_net [pin_net_name $first]
      set name partition_repeater_$repeaters
      insert_buffer -buffer_cell $repeater_cell -net $input_net -load_pins [lmap target $beyond {sta_pin [lindex $target 0]}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set side_targets $beyond
      incr repeaters
    }
  }
}
puts "eco: $pin_buffers pin buffers and $repeaters repeaters on [dict size $over] nets to partition pins"

# The chains keep the default rule. With the west strip's rule of twice the
# M3 width and spacing on their 444 nets as well, the incremental global
# route stopped (GRT-0229, vertical edge usage 3,222 against 3,100 in the
# gcell column beside the partitions' pins)

# Hold. A partition's view gives each clock-to-output arc one table for
# early and late paths alike, so at the top the early paths out of a
# partition ran long: flat timing of the top built on slice e8 read -6.1 ps
# of hold at SS at link1_tx_flit[166]_reg/D in func, where the view-based
# timing read +18.1 ps; the arc from core_clk to slice 1's tx1_lanes[6]
# took 480.8 ps there against 455.7 ps in flat timing (5.2%). In shift, flat
# timing read -4.7 ps at link1_tx_flit[101]_reg/SI from scan_in[13], whose
# budget counts from the mean clock arrival: over every register of the
# engine in flat timing, over the top's own registers in the top's timing.
# So each mode is timed in a session of its own (partition_hold.tcl, since
# one session does not take a second mode's constraints), with the
# partitions' arcs derated early to 0.90 in place of the constraints' 0.95,
# and each endpoint under the hold margin whose worst early path starts in
# a partition, or in shift at an input port with the margin doubled, gets
# a delay cell in front of its pin
save_stage $eco_to.hold
set hold_cell HB1xp67_ASAP7_75t_R
set hold_cells 0
set hold_pins [dict create]
foreach mode {func shift} {
  set list_file [file join $stage_dir $eco_to.hold.$mode.txt]
  file delete $list_file
  exec env ECO_HOLD_MODE=$mode ECO_HOLD_STAGE=$eco_to.hold ECO_HOLD_LIST=$list_file ECO_ROUTE_SPEF=$route_spef \
    openroad -no_init -exit [file join $flow_root eco are_top trial lib partition_hold.tcl] \
    > [file join $stage_dir $eco_to.hold.$mode.log] 2>@ stderr
  if {![file exists $list_file]} {
    error "eco: the $mode hold session wrote no list ($list_file)"
  }
  set list_channel [open $list_file]
  set lines [split [string trim [read $list_channel]] \n]
  close $list_channel
  if {[lindex $lines 0] ne "hold list $mode"} {
    error "eco: $list_file does not start with its heading"
  }
  foreach line [lrange $lines 1 end] {
    lassign $line pin_name hold_slack setup_slack start
    # both sessions time the database as it stood before either's cells, so
    # a pin that func already gave a cell is not given a second one
    if {[dict exists $hold_pins $pin_name]} {
      continue
    }
    dict set hold_pins $pin_name 1
    if {$setup_slack < 150} {
      puts [format "eco: %s (%s) at %.1f ps of hold, setup slack %.1f ps too small for a delay cell" $pin_name $mode $hold_slack $setup_slack]
      continue
    }
    set name partition_hold_$hold_cells
    insert_buffer -buffer_cell $hold_cell -load_pins [list [sta::find_pin $pin_name]] -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s (%s, from %s) at %.1f ps of hold gets %s" $pin_name $mode $start $hold_slack $hold_cell]
    incr hold_cells
  }
}
puts "eco: $hold_cells delay cells in front of pins fed by partitions or input ports"
