source [file join [file dirname [info script]] setup.tcl]

# engineering changes on the routed database: each round is a script in
# eco/<level>/, applied in name order, and the result is saved as its own stage
load_stage route

set patches [lsort [glob -nocomplain [file join $flow_root eco $level *.tcl]]]
if {[llength $patches] == 0} {
  error "no change scripts in eco/$level"
}
foreach patch $patches {
  puts "eco: $patch"
  source $patch
}

detailed_placement
check_placement -verbose
check_supplies
report_stage_timing eco
save_stage eco
