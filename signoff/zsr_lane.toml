include = "signoff/zsr_lane.limits.toml"
design = "designs/zsr_lane.json"

[files]
synth = "build/flow/zsr_lane/results/asap7/zsr_lane/base/1_2_yosys.v"
odb = "build/flow/zsr_lane/final/6_final.odb"
gds = "build/flow/zsr_lane/final/6_final.gds"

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

# the flow stitches the chains; the RTL ties scan_out low
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains stitched by location after global placement"

# header bits 7:6 are reserved on both links
[[allow]]
what = "constant_output"
names = ["sv_hdr[6]", "sv_hdr[7]"]
reason = "reserved header bits, sent as 0 (interface, lane ports)"

[[allow]]
what = "unread_input"
names = ["rl_hdr[6]", "rl_hdr[7]"]
reason = "reserved header bits, ignored on reload (interface, lane ports)"

# partition port budgets, from the flat trial run
[[timing.port]]
name = ["tb_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sv_*", "rl_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["op_*", "done_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
