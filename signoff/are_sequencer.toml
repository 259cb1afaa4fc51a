include = "signoff/are_sequencer.limits.toml"
name = "are_sequencer-$revision"
design = "designs/are_sequencer.json"

[vars]
revision = "a0"

[files]
synth = "build/are_sequencer/synth.v"
odb = "build/are_sequencer/$revision/final.odb"
gds = "build/are_sequencer/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_sequencer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_sequencer.shift.sdc"]

# port budgets from the top's, in the order they bind
[[timing.port]]
name = ["rx*_valid", "rx*_hdr"]
modes = ["func"]
input_ns = [0.0, 0.135]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rx*_credit", "rx*_hold"]
modes = ["func"]
output_ns = [0.0, 0.085]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cmd*", "park_*", "drain_entry"]
modes = ["func"]
output_ns = [0.0, 0.834]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.694]
output_ns = [0.0, 0.694]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register files of the slices, which the bench runs around the sequencer
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the sequencer keeps the common test pins of every partition, and its reset
# needs no bypass: the top's synchronizers and their test_mode bypass feed it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only acts at the top's reset synchronizers; the sequencer's reset arrives synchronized"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in open; chains are stitched after placement"

[power]
workload = "test=workload"
