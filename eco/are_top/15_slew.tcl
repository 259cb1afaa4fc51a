# drivers that the routed wires still read over the slew or load limit are
# sized up or buffered by the slice's routed electrical change
# (eco/are_slice/20_slew.tcl), since repair_design above times its fix of a
# net on the placement's estimate: the top built on slice e7 left 63 pins
# over Liberty's 320 ps in func (370 ps at the INVx2 after
# rx0_flit[486]_reg, 100 um from slice 3's pin) and 158 in shift (427 ps at
# the INVx1 in front of link0_tx_flit[425]) at sign-off. Shift loads every
# output with 10 fF, where func loads the link outputs with 5 fF, and the
# routed change otherwise sees func alone, so the outputs take the larger
# load for this change, and the functional constraints are read again after
# it.
#
# In the installed OpenROAD a buffer inserted after cells have been resized
# on parasitics read from SPEF stops with EST-0104 (inconsistent parasitics
# state): the first run of this change on the top of slice e8 stopped so at
# its first far-load buffer, after sizing up 173 drivers, and a scratch
# session on the same route stopped the same way after four resized
# inverters, but not when the estimate was made and the routed wires read
# again just before the insertion. So each insertion here starts from a new
# estimate with the kept wires read again (read_kept_parasitics, in
# 10_repair.tcl)
rename insert_buffer eco_tool_insert_buffer
proc insert_buffer {args} {
  estimate_parasitics -placement
  read_kept_parasitics
  eco_tool_insert_buffer {*}$args
}
set_load 10 [all_outputs]
source [file join $flow_root eco are_slice 20_slew.tcl]
rename insert_buffer {}
rename eco_tool_insert_buffer insert_buffer
read_constraints
set_propagated_clock [all_clocks]
