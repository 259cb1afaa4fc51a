# correlation of the estimated wires with the extraction on a routed stage:
# writes the placement's and the global route's estimates (with the kit's
# layer values, or the level's rc_scale when RC=level) and the extraction
# of the routed wires as SPEF files in OUT, for scripts/rc_correlation.py.
# The database is not saved. LEVEL, REVISION, STAGE (a routed stage), OUT.
source [file join [file dirname [info script]] .. flow $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]
if {![info exists ::env(RC)] || $::env(RC) ne "level"} {
  unset -nocomplain ::rc_scale
}
set out $::env(OUT)
file mkdir $out
set ::clock_tree_built 1
load_stage_corners $::env(STAGE)
estimate_parasitics -placement -spef_file [file join $out placement.spef]
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set adjustments [list [join $routing_layers -] 0.25]
if {[info exists routing_adjustments]} {
  set adjustments $routing_adjustments
}
foreach {layers adjustment} $adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route
estimate_parasitics -global_routing -spef_file [file join $out groute.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $out extracted.spef]
puts "rc_correlation: wrote [file join $out placement_slow.spef], [file join $out groute_slow.spef] and [file join $out extracted.spef]"
