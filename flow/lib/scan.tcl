# DFFHQNxN has the same pins as SDFHxN less SE and SI, so swapMaster refuses
# it; each flop is made again under its own name on the same nets
proc replace_scan_flops {keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: no scan_en net"
  }
  set enable [$enable_port getNet]

  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x\d+)_} $master {SDFH\1_} twin_name]} {
      continue
    }
    set name [$inst getName]
    set plain 0
    foreach pattern $keep {
      if {[string match $pattern $name]} {
        set plain 1
      }
    }
    if {$plain} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no $twin_name for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops, [llength $kept] kept plain: [join $kept {, }]"
}

# clock port that a register's clock comes from, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# a BUFx4 beside a scan port, from the net given to a new net (or the one
# given); the partitions' chains would otherwise drive or load the top's
# long wires to its pins straight from a flop
proc port_buffer {bterm from name {to ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {$to eq ""} {
    set to [odb::dbNet_create $block "${name}_buffered"]
  }
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  return $to
}

# chains: a dict from clock port to the chain numbers that its registers
# fill; each domain's flops are cut by height into one band a chain, and a
# chain runs east along the lower half of its band and back west along the
# upper half, so it starts and ends at the west edge beside the scan pins
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
  }
  foreach root [dict keys $domains] {
    if {![dict exists $chains $root]} {
      error "scan: registers on $root have no chain"
    }
  }

  dict for {root numbers} $chains {
    if {![dict exists $domains $root]} {
      error "scan: no scan flop on $root"
    }
    set by_height [lsort -integer -index 1 [lsort -integer -index 0 [dict get $domains $root]]]
    set count [llength $numbers]
    set total [llength $by_height]
    set index 0
    foreach number $numbers {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      incr index
      set band [lrange $by_height $first $last]
      set half [expr {[llength $band] / 2}]
      set ordered {}
      foreach entry [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]] {
        lappend ordered [lindex $entry 2]
      }
      foreach entry [lsort -integer -decreasing -index 0 [lrange $band $half end]] {
        lappend ordered [lindex $entry 2]
      }

      # scan input port to the first flop, over a port buffer
      set input [port_net $block "scan_in\[$number\]"]
      set net [$input getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$number\]"]
        $input connect $net
      }
      set previous [port_buffer $input $net "scan_in_$number"]
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $previous
        }
      }

      # last flop to the scan output port over a port buffer, in place of
      # its tie cell
      set output [port_net $block "scan_out\[$number\]"]
      set tied [$output getNet]
      $output disconnect
      set driven [odb::dbNet_create $block "scan_out_${number}_port"]
      $output connect $driven
      port_buffer $output $previous "scan_out_$number" $driven
      if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$tied getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $tied
        }
      }
      puts "scan: chain $number on $root, [llength $ordered] flops"
    }
  }
}
