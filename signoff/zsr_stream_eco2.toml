include = "signoff/zsr_stream.limits.toml"
design = "build/eco2/src/zsr_stream.json"

# ECO 2 on the routed stream unit (flow/eco2.mk); make eco2-src writes the
# patched copy and its design file, and the netlist for equivalence is the
# patched RTL synthesized as the base was
[files]
synth = "build/eco2/synth/results/asap7/zsr_stream/base/1_2_yosys.v"
odb = "build/eco2/flow/results/asap7/zsr_stream/base/6_final.odb"
gds = "build/eco2/flow/results/asap7/zsr_stream/base/6_final.gds"

# Placement and the clock tree are frozen after netlist freeze. The counter's
# flops are new sinks on existing leaf nets of the tree.
[frozen]
start = "build/flow/zsr_stream/final/6_final.odb"
keep = ["placement", "clock_tree"]
except = ["u_regs.u_raw_blocks.*"]
reason = "ECO 2 adds the raw-escape block counter, whose 19 flops join leaf nets of the frozen tree (requirement 8)"

# the counter's saturation and its update cycle, on the stream unit alone
[[extra_bench]]
top = "zsr_raw_blocks_tb"
files = ["build/eco2/src/tb/zsr_raw_blocks_tb.sv"]
plusargs = ["+test=runs", "+test=saturation"]
timescale = "1ns/1ps"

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

# the flow stitches the chains; the RTL ties scan_out low
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains stitched by location after global placement"

# constant and unread AXI and register bits (interface, constant outputs)
[[allow]]
what = "constant_output"
names = ["axi_awid[*]", "axi_arid[2]", "axi_arid[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
  "axi_awaddr[3]", "axi_awaddr[4]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
  "axi_araddr[4]", "st_reg_rd_data[*]"]
reason = "write ID 0, read IDs 0 to 3, 32-byte aligned bursts, 16-bit registers (interface, constant outputs)"

[[allow]]
what = "unread_input"
names = ["axi_bid[*]", "axi_rid[2]", "axi_rid[3]", "axi_rlast"]
reason = "writes use ID 0 and reads IDs 0 to 3, and the beats of each burst are counted from its own length (interface, AXI4 master)"

# partition port budgets, from the flat trial run
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l*_sv_*", "l*_rl_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.49]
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
