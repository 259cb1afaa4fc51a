# the second round repeats the first round's repair of slew, load, setup and
# hold on the first round's routed and extracted wires: the first round
# timed the nets that it changed by the placement's estimate, and the write
# data of the early register files, read as met there, missed by up to
# 95.6 ps once routed (the slice with the register files' straps at half
# pitch, runs/route/slice_closure.rst)
source [file join [file dirname [info script]] .. 10_repair.tcl]
