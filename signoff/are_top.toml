include = "signoff/are_top.limits.toml"
name = "are_top-$revision"
design = "design.json"

[vars]
revision = "a0"

[files]
synth = "build/are_top/synth.v"
odb = "build/are_top/$revision/final.odb"
gds = "build/are_top/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_top.shift.sdc"]

# partitions, hardened once for each revision
[[macro]]
name = "are_sequencer"
lef = "build/are_sequencer/$revision/are_sequencer.lef"
gds = "build/are_sequencer/$revision/are_sequencer.gds"
lib = { slow = "build/are_sequencer/$revision/are_sequencer_SS.lib", typical = "build/are_sequencer/$revision/are_sequencer_TT.lib", fast = "build/are_sequencer/$revision/are_sequencer_FF.lib" }
report = "build/signoff/are_sequencer-$revision/report.json"

[[macro]]
name = "are_slice"
lef = "build/are_slice/$revision/are_slice.lef"
gds = "build/are_slice/$revision/are_slice.gds"
lib = { slow = "build/are_slice/$revision/are_slice_SS.lib", typical = "build/are_slice/$revision/are_slice_TT.lib", fast = "build/are_slice/$revision/are_slice_FF.lib" }
report = "build/signoff/are_slice-$revision/report.json"

# register files inside the slices, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken only by the two-stage synchronizer of its own domain for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the tester drives each reset as a data pin timed against the shift clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in open; chains are stitched after placement"

[power]
workload = "test=workload"
