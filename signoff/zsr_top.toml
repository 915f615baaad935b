include = "signoff/zsr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/zsr_top/results/asap7/zsr_top/base/1_2_yosys.v"
odb = "build/flow/zsr_top/final/6_final.odb"
gds = "build/flow/zsr_top/final/6_final.gds"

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

# the partitions, as hardened blocks
[[macro]]
name = "zsr_lane"
lef = "build/flow/zsr_top/views/zsr_lane.lef"
gds = "build/flow/zsr_lane/final/6_final.gds"
lib = { slow = "build/flow/zsr_top/views/zsr_lane_slow.lib", fast = "build/flow/zsr_top/views/zsr_lane_fast.lib", typical = "build/flow/zsr_top/views/zsr_lane_typical.lib" }

[[macro]]
name = "zsr_stream"
lef = "build/flow/zsr_top/views/zsr_stream.lef"
gds = "build/flow/zsr_stream/final/6_final.gds"
lib = { slow = "build/flow/zsr_top/views/zsr_stream_slow.lib", fast = "build/flow/zsr_top/views/zsr_stream_fast.lib", typical = "build/flow/zsr_top/views/zsr_stream_typical.lib" }

# the flow stitches the chains; the RTL ties the top's own scan outputs low
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains stitched by location after global placement"
