include = "signoff/zsr_lane.limits.toml"
design = "designs/zsr_lane.json"

[files]
synth = "build/flow/zsr_lane/results/asap7/zsr_lane/base/1_2_yosys.v"
odb = "build/flow/zsr_lane/results/asap7/zsr_lane/base/6_final.odb"
gds = "build/flow/zsr_lane/results/asap7/zsr_lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

# the stream unit's macro, simulated around the lane in the top bench
[[macro]]
name = "fakeregfile_128x64"
model = "tb/models/fakeregfile_128x64.v"

[[mode]]
name = "func"
sdc = ["constraints/zsr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsr_lane.sdc"]
