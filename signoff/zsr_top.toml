include = "signoff/zsr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/zsr_top/results/asap7/zsr_top/base/1_2_yosys.v"
odb = "build/flow/zsr_top/results/asap7/zsr_top/base/6_final.odb"
gds = "build/flow/zsr_top/results/asap7/zsr_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

[[macro]]
name = "fakeregfile_128x64"
model = "tb/models/fakeregfile_128x64.v"

[[mode]]
name = "func"
sdc = ["constraints/zsr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsr_top.sdc"]
