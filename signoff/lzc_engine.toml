include = "signoff/lzc_engine.limits.toml"
design = "designs/lzc_engine.json"
patience = 2

[files]
synth = "build/lzc_engine/synth.v"
odb = "build/lzc_engine/final.odb"
gds = "build/lzc_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzc_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lzc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_engine.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "word_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_se also opens every clock gate"
