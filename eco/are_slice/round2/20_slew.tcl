# drivers over the slew or load limit on the first round's routed wires; the
# second round's repair left one (a driver at 24.2 fF against 23.04 in the
# slice's run with the drain-pick sequencer)
source [file join [file dirname [info script]] .. 20_slew.tcl]
