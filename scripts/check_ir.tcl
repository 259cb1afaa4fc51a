# static drop of one level's grid with each hard block's current drawn along
# its power pins, where it enters the block.
#
# Sign-off's drop analysis takes a hard block (a partition at the top, a
# register file in the slice) as one instance: its current leaves each of
# the block's power pins at a single node in the middle of the pin. Each VDD
# pin of a slice then carries about 10 mA along the pin and through the few
# via stacks of the top beside that node, and a register file's pins carry
# theirs to the middle of each 8.3 um pin. A block draws from its pins along
# their length. This check replaces each block's single load by taps spread
# evenly along its power pins, one at each via of the level's grid that
# lands on a pin, and otherwise loads the level as the sign-off analysis
# does: the same feed points (the bumps of power_sources.toml at the top,
# the level's own pins in a partition), the sheet and via resistances of the
# kit's RC table (M8 and M9, which it leaves out, with M7's), and the loads
# of the level's sign-off run.
#
# LEVEL=are_top|are_slice|are_sequencer REVISION=a0|b0 STAGE=final;
# IR_POWER_SCALE multiplies the hard blocks' power (the planted fault uses
# 4). The cells' and register files' power comes from the table of the
# level's sign-off run (build/signoff/<level>-<rev>/power/instances.tsv), a
# partition's from its own run's report (build/signoff/<part>-<rev>/
# report.json), as the top's run counts it; the limit is ir_drop_pct of
# signoff/<level>.limits.toml.
package require json

set script_dir [file dirname [info script]]
set flow_root [file normalize [file join $script_dir ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "are_top"}]
set revision [string tolower [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a0"}]]
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set scale [expr {[info exists ::env(IR_POWER_SCALE)] ? double($::env(IR_POWER_SCALE)) : 1.0}]
if {$level ni {are_top are_slice are_sequencer}} {
  error "unknown level $level"
}
set out_dir [file join $flow_root build ir $level-$revision-$stage]
if {$scale != 1.0} {
  set out_dir $out_dir-x$scale
}
file mkdir $out_dir
set failures 0
proc verdict {ok name text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
}

# the limit: the level's share of the drop, from its limits file
set limits_file [file join $flow_root signoff $level.limits.toml]
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
set limit ""
set section ""
foreach line [split $limits_text \n] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit $value
  }
}
if {$limit eq ""} {
  error "no ir_drop_pct under \[limits\] in $limits_file"
}

# the loads of the level's sign-off run: its table of instances, and each
# partition's total from the partition's own run
set table [file join $flow_root build signoff $level-$revision power instances.tsv]
if {![file readable $table]} {
  error "no power table of the sign-off run of $level at $table"
}
set handle [open $table]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "unexpected header in $table: $header"
}
array set table_power {}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "unparsed line in $table: $line"
  }
  set table_power([lindex $fields 0]) [lindex $fields end]
}
close $handle
array set part_w {}
if {$level eq "are_top"} {
  foreach part {are_slice are_sequencer} {
    set report [file join $flow_root build signoff $part-$revision report.json]
    if {![file readable $report]} {
      error "no sign-off report of $part at $report"
    }
    set handle [open $report]
    set data [json::json2dict [read $handle]]
    close $handle
    if {![dict exists $data figures power_mw]} {
      error "$report has no power figure"
    }
    set part_w($part) [expr {[dict get $data figures power_mw] * 1e-3}]
  }
}

# the top's feed points are its bumps; a partition is fed over its pins
array set sources {}
if {$level eq "are_top"} {
  set sources_file [file join $flow_root build are_top $revision power_sources.toml]
  set handle [open $sources_file]
  set sources_text [read $handle]
  close $handle
  foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $sources_text -> body]} {
      error "no sources of $net_name in $sources_file"
    }
    set sources($net_name) [regexp -all -inline {\["M9", [0-9.]+, [0-9.]+\]} $body]
    if {[llength $sources($net_name)] == 0} {
      error "no feed points of $net_name in $sources_file"
    }
  }
}

# the drop analysis cannot take a master made after the database was read
# (it stops in OpenSTA), so the taps are made in one session and the drop is
# solved in a second one
set phase [expr {[info exists ::env(IR_PHASE)] ? $::env(IR_PHASE) : "taps"}]
set taps_db [file join $out_dir taps.odb]
set taps_power [file join $out_dir taps_power.tcl]

if {$phase eq "taps"} {
  read_db [file join $flow_root build $level $revision $stage.odb]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set lib [odb::dbLib_create [ord::get_db] are_ir_taps $tech]
  set width [expr {round(0.054 * $dbu)}]
  set height [expr {round(0.27 * $dbu)}]

  # a tap master for each rail and pin layer, with one small pin
  proc tap_master {net_name layer} {
    global lib tech width height dbu
    set name IRTAP_${net_name}_[$layer getName]
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
    set master [odb::dbMaster_create $lib $name]
    $master setWidth $width
    $master setHeight $height
    $master setType CORE
    set mterm [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]]
    set mpin [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin $layer 0 0 $width [$layer getWidth]
    $master setFrozen
    return $master
  }

  # the bottom layer of a via of the grid
  proc via_bottom {box} {
    if {[$box getTechVia] ne "NULL"} {
      return [[$box getTechVia] getBottomLayer]
    }
    if {[$box getBlockVia] ne "NULL"} {
      return [[$box getBlockVia] getBottomLayer]
    }
    return "NULL"
  }

  array set inst_power {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  if {[llength $blocks] == 0} {
    error "$level has no hard block"
  }
  foreach inst $blocks {
    set master_name [[$inst getMaster] getName]
    set plain [string map {\\ {}} [$inst getName]]
    if {[info exists part_w($master_name)]} {
      set watts($inst) [expr {$part_w($master_name) * $scale}]
    } elseif {[info exists table_power($plain)]} {
      set watts($inst) [expr {$table_power($plain) * $scale}]
    } else {
      error "no power for [$inst getName] ($master_name) in $table"
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias [list [via_bottom $box] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    foreach inst $blocks {
      set iterm [$inst findITerm $net_name]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no $net_name pin"
      }
      set points {}
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        foreach via $vias {
          lassign $via bottom px py
          if {$bottom eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            lappend points [list $layer $px $py]
          }
        }
      }
      if {[llength $points] == 0} {
        error "no via of the grid lands on a $net_name pin of [$inst getName]"
      }
      set each [expr {$watts($inst) / [llength $points]}]
      set index 0
      foreach point $points {
        lassign $point layer px py
        set tap [odb::dbInst_create $block [tap_master $net_name $layer] irtap_${net_name}_[string map {\\ {} [ _ ] _ . _} [$inst getName]]_$index]
        if {$tap eq "NULL"} {
          error "cannot create tap $index of $net_name over [$inst getName]"
        }
        $tap setLocation [expr {$px - $width / 2}] [expr {$py - [$layer getWidth] / 2}]
        $tap setPlacementStatus FIRM
        [$tap findITerm $net_name] connect $net
        set inst_power([$tap getName]) $each
        incr index
      }
      set taps([$inst getName],$net_name) $index
    }
  }
  foreach inst $blocks {
    puts [format "%s: %.2f mW through %d VDD and %d VSS taps" [$inst getName] [expr {1e3 * $watts($inst)}] \
      $taps([$inst getName],VDD) $taps([$inst getName],VSS)]
  }
  write_db $taps_db
  set handle [open $taps_power w]
  puts $handle "# generated by scripts/check_ir.tcl: power of each block tap in W"
  puts $handle [list array set inst_power [array get inst_power]]
  close $handle
  # the solving session exits 3 when a rail misses its limit, which it has
  # reported already; any other failure means it stopped
  set code [catch {exec env IR_PHASE=solve LEVEL=$level openroad -no_init -exit [info script] >@ stdout 2>@ stderr} message]
  if {$code} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 3} {
      exit 1
    }
    puts "ir of $level-$revision at $stage: FAIL (the solving session stopped: $message)"
    exit 1
  }
  exit 0
}

read_db $taps_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $taps_power

# layer and via resistances: the RC table gives ohms per um at minimum width
set rc_file $platform/setRC.tcl
set handle [open $rc_file]
set rc_text [read $handle]
close $handle
array set sheet {}
foreach line [split $rc_text \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance ([0-9.Ee+-]+)} $line -> name per_um]} {
    set layer [$tech findLayer $name]
    set sheet($name) [expr {$per_um * 1000.0 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance ([0-9.Ee+-]+)} $line -> name kohm]} {
    set sheet($name) [expr {$kohm * 1000.0}]
  }
}
foreach name {M8 M9} {
  if {![info exists sheet($name)]} {
    set sheet($name) $sheet(M7)
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![info exists sheet($name)]} {
    error "no resistance of $name in $rc_file"
  }
  [$tech findLayer $name] setResistance $sheet($name)
}

# the loads: the taps, and every other cell at the sign-off run's power
set scene [sta::cmd_scene]
set cells_w 0.0
set taps_w 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists inst_power($name)]} {
    psm::set_inst_power $inst $scene $inst_power($name)
    if {[string match irtap_VDD_* $name]} {
      set taps_w [expr {$taps_w + $inst_power($name)}]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst $scene 0.0
  } else {
    set plain [string map {\\ {}} $name]
    if {![info exists table_power($plain)]} {
      incr missing
      continue
    }
    psm::set_inst_power $inst $scene $table_power($plain)
    set cells_w [expr {$cells_w + $table_power($plain)}]
  }
}
if {$missing > 0} {
  error "$missing instances of the layout are not in $table"
}
puts [format "loads: %.2f mW in the cells (the sign-off run's table), %.2f mW through the hard blocks' taps on each rail (%s)" \
  [expr {1e3 * $cells_w}] [expr {1e3 * $taps_w}] [expr {$scale != 1.0 ? "times $scale" : "their own figures"}]]

set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$level eq "are_top"} {
    # the bumps' feed points become the net's only pins
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ir_source_$net_name]
    }
    set pin [odb::dbBPin_create $port]
    set m9 [$tech findLayer M9]
    set half [expr {round(0.8 * $dbu)}]
    foreach source $sources($net_name) {
      regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $source -> sx sy
      set cx [expr {round($sx * $dbu)}]
      set cy [expr {round($sy * $dbu)}]
      odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
  } elseif {[llength [$net getBTerms]] == 0} {
    error "$level has no $net_name pin to feed"
  }
  set voltage_file [file join $out_dir $net_name.voltage.csv]
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # worst node of the net, worst tap and worst cell
  set handle [open $voltage_file]
  gets $handle
  set worst 0.0
  set worst_at ""
  set worst_tap 0.0
  set worst_cell 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "unparsed line in $voltage_file: $line"
    }
    lassign $fields name terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$name ($x, $y)"
    }
    if {[string match irtap_* $name]} {
      set worst_tap [expr {max($worst_tap, $drop)}]
    } else {
      set worst_cell [expr {max($worst_cell, $drop)}]
    }
  }
  close $handle
  if {$worst_at eq ""} {
    error "no voltages in $voltage_file"
  }
  set pct [expr {100.0 * $worst / $volts}]
  verdict [expr {$pct <= $limit}] drop/$net_name [format "%.2f %% (at most %s), %.2f mV at %s; hard blocks' taps %.2f mV, cells %.2f mV" \
    $pct $limit [expr {1e3 * $worst}] $worst_at [expr {1e3 * $worst_tap}] [expr {1e3 * $worst_cell}]]
}

if {$failures > 0} {
  puts "ir of $level-$revision at $stage: FAIL ($failures)"
  exit 3
}
puts "ir of $level-$revision at $stage: pass"
