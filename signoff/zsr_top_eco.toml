include = "signoff/zsr_top.limits.toml"

# The top of the second revision, with ECO 1 in the lanes and ECO 2 in the
# stream unit. The design file is that of the patched copy that make
# eco-top-src writes under $eco. The top's own netlist and routed database
# are the base's, since both ECOs keep the partitions' pins and outlines,
# and its GDS is merged again with the changed partitions (handoff-eco-top).
design = "$eco/zsr_top.json"
patience = 4

[vars]
eco = "build/eco_top"
views = "build/handoff/eco"

[files]
synth = "build/flow/zsr_top/results/asap7/zsr_top/base/1_2_yosys.v"
odb = "build/flow/zsr_top/final/6_final.odb"
gds = "$views/zsr_top/zsr_top.gds"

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

# The partitions as hardened blocks, from the views handed off for the
# second revision. Each level's own run is that of its ECO configuration.
[[macro]]
name = "zsr_lane"
lef = "$views/zsr_lane/zsr_lane.lef"
gds = "$views/zsr_lane/zsr_lane.gds"
lib = { slow = "$views/zsr_lane/zsr_lane_slow.lib", fast = "$views/zsr_lane/zsr_lane_fast.lib", typical = "$views/zsr_lane/zsr_lane_typical.lib" }
report = "build/signoff/zsr_lane_eco1/report.json"

[[macro]]
name = "zsr_stream"
lef = "$views/zsr_stream/zsr_stream.lef"
gds = "$views/zsr_stream/zsr_stream.gds"
lib = { slow = "$views/zsr_stream/zsr_stream_slow.lib", fast = "$views/zsr_stream/zsr_stream_fast.lib", typical = "$views/zsr_stream/zsr_stream_typical.lib" }
report = "build/signoff/zsr_stream_eco2/report.json"

# the flow stitches the chains; the RTL ties the top's own scan outputs low
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains stitched by location after global placement"

# the register map's writable fields end at bit 6
[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 6: ERROR takes bits 5 to 0 and SLOT_SELECT bits 6 to 0 (interface, register map)"

# AXI bits tied beside the ports rather than carried from the stream unit's tied pins
[[allow]]
what = "constant_output"
names = ["axi_awid[*]", "axi_arid[2]", "axi_arid[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
  "axi_awaddr[3]", "axi_awaddr[4]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
  "axi_araddr[4]"]
reason = "write ID 0, read IDs 0 to 3 and 32-byte aligned bursts, tied at the top because the stream unit's view gives its tied pins no timing arc (interface, constant outputs)"

# crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.ack", "u_apb_core.core_up", "u_apb_slave.req"]
reason = "four-phase level handshake between the APB side and the core side, two flip-flops for each level (specification, register crossing)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset, asserted at once and released through two flip-flops (specification, clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "APB reset, asserted at once and released through two flip-flops (specification, clocks, resets and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_addr", "u_apb_slave.hold_wdata", "u_apb_slave.hold_write"]
to = ["u_apb_core.addr", "u_apb_core.wdata", "u_apb_core.write"]
reason = "access fields held in registers while req is high; the core side takes them once its req synchronizer shows req (specification, register crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.rdata"]
to = ["u_apb_slave.apb_prdata"]
reason = "read data loaded only in the cycle that raises ack and not again until req has fallen and risen, so it holds while a copy of that ack crosses, also one that a core reset cut; the APB side takes it once its ack synchronizer shows ack (specification, register crossing)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_stream.scan_in"]
reason = "scan shift data into the partitions' chains, taken only with scan_en high while the chains shift; functional mode holds scan_en low (specification, scan and clock gating)"
