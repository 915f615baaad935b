include = "signoff/zsr_lane.limits.toml"

# The lane after ECO 1. The design file and the synthesized netlist are
# those of the patched copy that flow/eco1.mk builds under $eco, and the
# layout is the ECO's own.
design = "$eco/zsr_lane.json"

[vars]
eco = "build/eco1"
start = "build/flow/zsr_lane/final/6_final.odb"
stage = "6_final"

[files]
synth = "$eco/synth/results/asap7/zsr_lane/base/1_2_yosys.v"
odb = "$eco/flow/results/asap7/zsr_lane/base/$stage.odb"
gds = "$eco/flow/results/asap7/zsr_lane/base/6_final.gds"

# placement and the clock tree of the routed base are frozen
[frozen]
start = "$start"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]
except = ["u_save.u_compressor.u_width.range_escape*"]
reason = "the range-escape flop of the ECO is a new sink on a leaf net of the tree"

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
