include = "signoff/are_slice.limits.toml"
name = "are_slice-$revision"
design = "designs/are_slice.json"

[vars]
revision = "a0"

[files]
synth = "build/are_slice/synth.v"
odb = "build/are_slice/$revision/final.odb"
gds = "build/are_slice/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_slice.shift.sdc"]

# register files, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# port budgets from the top's, in the order they bind
[[timing.port]]
name = ["cmd*", "park_*", "drain_entry"]
modes = ["func"]
input_ns = [0.0, 0.450]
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

# the slice keeps the common test pins of every partition, and its reset
# needs no bypass: the top's synchronizers and their test_mode bypass feed it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only acts at the top's reset synchronizers; the slice's reset arrives synchronized"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in open; chains are stitched after placement"

[power]
workload = "test=workload"
