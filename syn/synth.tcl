yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set rtl $::env(RTL_FILES)
set period $::env(PERIOD_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, RVT first (flops, ties, buffers), LVT where ABC finds it faster
set logic_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the
# scan flow and the RTL, never by mapping
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# cells and macros as black boxes
foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
if {$level eq "are_top"} {
  lappend slang_args --blackboxed-module are_sequencer --blackboxed-module are_slice
}
read_slang {*}$slang_args {*}$rtl
setattr -unset init
hierarchy -check -top $level

# the partitions' own localparams arrive as parameters of their black-box
# instances, which no netlist reader accepts
if {$level eq "are_top"} {
  set partitions {t:are_sequencer t:are_slice}
  set text [tee -q -s result.string dump {*}$partitions]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name {*}$partitions
  }
}

# Registers that the RTL marks keep are copies of another register with the
# same writes, kept apart for placement. Yosys reads keep only on cells, and
# opt_merge folds a register into a twin unless both flops carry it, so the
# attribute is moved from the variable to the flops that drive it.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i

# generic synthesis, flat inside the level
synth -top $level -flatten -noabc
chformal -remove
delete t:\$print
opt -purge

# register names follow the RTL
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic, mapped for the period at the slow corner
setundef -zero
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(SYN_DIR)/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports and netlist
set stat_libs {}
foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$stat_libs
tee -q -o $out/synth_stat.json stat -json
check -assert -mapped
write_verilog -noattr -nohex -nodec $out/synth.v
