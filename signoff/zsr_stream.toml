include = "signoff/zsr_stream.limits.toml"
design = "designs/zsr_stream.json"

[files]
synth = "build/flow/zsr_stream/results/asap7/zsr_stream/base/1_2_yosys.v"
odb = "build/flow/zsr_stream/results/asap7/zsr_stream/base/6_final.odb"
gds = "build/flow/zsr_stream/results/asap7/zsr_stream/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = "tb/models/fakeregfile_128x64.v"

# the lanes' macro, simulated around the stream unit in the top bench
[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

[[mode]]
name = "func"
sdc = ["constraints/zsr_stream.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsr_stream.sdc"]
