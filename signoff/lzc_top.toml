include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.bumps.toml"]
design = "designs/lzc_top.json"
patience = 4

[files]
synth = "build/lzc_top/synth.v"
odb = "build/lzc_top/final.odb"
gds = "build/lzc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lzc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "lzc_engine"
lef = "build/lzc_engine/lzc_engine.lef"
gds = "build/lzc_engine/final.gds"
lib = { slow = "build/lzc_engine/lzc_engine_SS.lib", typical = "build/lzc_engine/lzc_engine_TT.lib", fast = "build/lzc_engine/lzc_engine_FF.lib" }

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_se also opens every clock gate"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "tkeep holds 1 to 32 ones from bit 0, so bit 0 is 1 on every beat and carries nothing"
