# a timing model whose input arcs are tables of the input slew, with the
# constraints' derates in its input constraints, for the partitions' views
# (flow/lib/view.tcl) and the engine's hand-off model (flow/lib/handoff.tcl).
#
# write_timing_model gives each input's constraints as scalars and each
# combinational arc as a table of the load alone, at the slew that the
# session sets, and the views written at an ideal input edge read the top's
# paths into the partitions up to 198 ps better than flat timing did at
# 1,039 ps of slew on a slice's pin. The model is written once for each
# slew of the index and the writes are joined by flow/lib/view_merge.py,
# which also sets the largest as the limit of those inputs, so that the
# timing that reads the model keeps their slew in the tables' range.
#
# write_timing_model also leaves out the constraints' derates (a late derate
# of 1.5 left every value of the slice's view as it was), while timing that
# reads the model derates only its own paths and the model's arcs, not a
# constraint. So each input's setup and hold constraints take on what the
# derates cost its worst path inside: the difference of the port's slack
# without and with them, at each slew and for each edge (29 to 35 ps of
# setup and 23 to 29 ps of hold on the slice's inputs at SS).

# input slews (ps) at which the models' input arcs are written; the last is
# the limit at those inputs, under Liberty's 320 ps so that the first gate
# behind the pin stays within it
set model_input_slews {0 80 160 240}

proc port_slacks {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set found [get_full_name $port] $values
  }
  return $found
}

# writes the model to path, with its writes and derate costs beside it under
# work (a path prefix); sdc_text is the constraints as read, whose derates
# are set to 1 for the costs and left so
proc write_slew_model {library cell path work sdc_text} {
  global model_input_slews flow_root
  set writes {}
  set derated {}
  foreach slew $model_input_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    set write ${work}_slew$slew.lib
    write_timing_model -library_name $library -cell_name $cell $write
    dict set derated $slew [port_slacks]
  }

  # the constraints' derates, each set to 1 (this OpenROAD has no
  # reset_timing_derate)
  set derates 0
  foreach line [split $sdc_text \n] {
    if {[string match set_timing_derate* $line]} {
      if {[regsub -all {(\s)[0-9]+\.[0-9]+(\s|$)} $line {\11.0\2} plain] != 1} {
        error "no single factor in '$line'"
      }
      uplevel #0 $plain
      incr derates
    }
  }
  if {$derates == 0} {
    error "the constraints set no derate"
  }

  foreach slew $model_input_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    set costs ${work}_derate$slew.txt
    set handle [open $costs w]
    puts $handle "# port, then the derates' cost (ps) of setup rise, setup fall, hold rise and hold fall"
    set counted 0
    dict for {name plain} [port_slacks] {
      set with [dict get $derated $slew $name]
      set line [list $name]
      foreach a $plain b $with {
        if {![string is double -strict $a] || ![string is double -strict $b] || abs($a) > 1e6 || abs($b) > 1e6} {
          set line {}
          break
        }
        lappend line [format %.4f [expr {$a - $b}]]
      }
      if {$line ne ""} {
        puts $handle [join $line " "]
        incr counted
      }
    }
    close $handle
    lappend writes $slew=${work}_slew$slew.lib=$costs
    puts "timing model: $counted inputs with the derates' cost at $slew ps"
  }
  puts [exec python3 [file join $flow_root flow lib view_merge.py] $path {*}$writes]
}
