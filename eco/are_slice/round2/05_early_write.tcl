# the write data of the early register files is gated by AO21 and NOR2
# cells between the early pair and bank 0's high register file. On run e6
# the global route stage's repair cloned a buffer of the input park_link's
# tree (clone12186) east of the high pair, 152.3 um, and gave it loads on
# both sides: five write-data gates at 127.3 to 129.1 um. Their net went
# round the north of the high pair (167 um of wire, up to y 45.5 um) and
# missed setup by 90 to 96 ps after each change round, whose repairs read
# it as met on the placement's estimate. Such a gate is connected instead to
# the clone's own input net, which carries the same value and already has
# loads beside it (its tree reaches 116 to 127 um), and the clone keeps its
# loads east of the pair. The check is made for every input of every gate
# that drives a write-data pin of an early register file.
set pair [$block findInst {g_bank\[0\].u_high.u_macro}]
if {$pair eq "NULL"} {
  error "eco: no g_bank\[0\].u_high.u_macro"
}
set pair_west [[$pair getBBox] xMin]
set moved 0
foreach macro {u_early_high.u_macro u_early_low.u_macro} {
  set inst [$block findInst $macro]
  if {$inst eq "NULL"} {
    error "eco: no $macro"
  }
  foreach iterm [$inst getITerms] {
    if {![string match wdata_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate_pin [lindex [lmap it [[$iterm getNet] getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
    if {$gate_pin eq ""} {
      continue
    }
    set gate [$gate_pin getInst]
    if {[lindex [$gate getLocation] 0] >= $pair_west} {
      continue
    }
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      set driver [lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
      if {$driver eq ""} {
        continue
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || [lindex [$buffer getLocation] 0] < $pair_west} {
        continue
      }
      set source [[$buffer findITerm A] getNet]
      set west 0
      foreach it [$source getITerms] {
        if {[lindex [[$it getInst] getLocation] 0] < $pair_west && [$it getInst] ne $buffer} {
          set west 1
        }
      }
      if {!$west} {
        continue
      }
      puts "eco: [$gate getName]/[[$input getMTerm] getName] moved from [$net getName] ([$buffer getName] at [expr {[lindex [$buffer getLocation] 0] / 1000.0}] um) to [$source getName]"
      $input disconnect
      $input connect $source
      incr moved
    }
  }
}
if {$moved == 0} {
  puts "eco: no write-data gate of an early register file west of the high register files hangs on a buffer east of them"
}
puts "eco: $moved write-data gate inputs moved off buffers east of the high register files"
