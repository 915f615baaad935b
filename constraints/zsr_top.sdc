source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# scan_en free, so that the shift paths get hold repair too.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set clk_period 937
set pclk_period 5000
if {$mode eq "shift"} {
  set clk_period 10000
  set pclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays take 10%. They are
# cells of this netlist only in the flat trial run, because the hardened
# partitions carry them inside their own views.
foreach sram {fakeram_256x128 fakeregfile_128x64} {
  set views [get_lib_cells -quiet */$sram]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

# modes
if {$mode eq "func"} {
  # scan_en is tied low in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is held high while the chains shift at 10 ns
  set_case_analysis 1 [get_ports scan_en]
}

# constant partition outputs
# The partitions tie these outputs: in the stream unit write ID 0, read
# IDs 0 to 3, 32-byte aligned addresses and register data above bit 15;
# in each lane the reserved header bits 7:6. A timing model has no arc to
# a tied pin, so case analysis gives the top the constant that the flat
# netlist has from its tie cells. There is no such pin in the flat trial
# run.
if {[llength [get_cells -quiet u_stream]]} {
  set tied {axi_awid[*] axi_arid[2] axi_arid[3] axi_awaddr[0] axi_awaddr[1] axi_awaddr[2] axi_awaddr[3] axi_awaddr[4]
    axi_araddr[0] axi_araddr[1] axi_araddr[2] axi_araddr[3] axi_araddr[4]}
  for {set bit 16} {$bit < 32} {incr bit} {
    lappend tied "st_reg_rd_data\[$bit\]"
  }
  set_case_analysis 0 [get_pins [lmap pin $tied {format "u_stream/%s" $pin}]]
  set_case_analysis 0 [get_pins {u_lane*/sv_hdr[6] u_lane*/sv_hdr[7]}]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports axi_*]
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Port budgets are external delays in ps. Shift mode gives every port
# 3 ns of its 10 ns cycle.
set tile_buffer 330
set raster 420
set fabric 470
set register_bus 2000
set test 420
if {$mode eq "shift"} {
  set tile_buffer 3000
  set raster 3000
  set fabric 3000
  set register_bus 3000
  set test 3000
}

# tile buffer
set tb_inputs [get_ports {tb*_rd_req_ready tb*_rd_valid tb*_rd_data[*] tb*_wr_ready}]
set tb_outputs [get_ports {tb*_rd_req_valid tb*_rd_req_addr[*] tb*_rd_ready tb*_wr_valid tb*_wr_addr[*] tb*_wr_data[*]}]
set_input_delay {*}$core -max $tile_buffer $tb_inputs
set_input_delay {*}$core -min 0 $tb_inputs
set_output_delay {*}$core -max $tile_buffer $tb_outputs
set_output_delay {*}$core -min 0 $tb_outputs

# raster events and commands
set raster_inputs [get_ports {rs_issue_valid rs_issue_slot[*] rs_retire_valid rs_retire_slot[*] cmd_valid cmd_op cmd_slot[*] cmd_tb_index[*] cmd_addr[*]}]
set raster_outputs [get_ports {rs_ready rs_release_valid rs_release_slot[*] cmd_ready cmd_done_valid cmd_done_op cmd_done_slot[*] cmd_done_error}]
set_input_delay {*}$core -max $raster $raster_inputs
set_input_delay {*}$core -min 0 $raster_inputs
set_output_delay {*}$core -max $raster $raster_outputs
set_output_delay {*}$core -min 0 $raster_outputs

# axi master
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$core -max $fabric $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $fabric $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# apb slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $register_bus $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $register_bus $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan
# Chains 0 to 10 shift on clk and chain 11 on pclk. In functional mode
# scan_en is low and the chain ports carry nothing that a register
# captures, but the partitions' views keep their scan arcs. The ports are
# then bounded to the 10 ns shift period, the only rate at which a tester
# reads them, instead of taking a budget, and their hold is not checked.
# A core cycle was too short for lane 3's chain ends, 800 um from the
# west edge (flat timing, func at the slow corner, -243.6 ps).
set shift_period 10000
if {$mode eq "func"} {
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $shift_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10} {get_ports "scan_in\[$chain\]"}]
  set_input_delay {*}$core -max $test $core_chains
  set_input_delay {*}$core -min 0 $core_chains
  set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10} {get_ports "scan_out\[$chain\]"}]
  set_output_delay {*}$core -max $test $core_chains
  set_output_delay {*}$core -min 0 $core_chains
  set_input_delay {*}$apb -max $test [get_ports {scan_in[11]}]
  set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
  set_output_delay {*}$apb -max $test [get_ports {scan_out[11]}]
  set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]
}
if {$mode ne "func"} {
  set_input_delay {*}$core -max $test [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
# The flow's constraints leave scan_en free so that the shift paths get
# hold repair. scan_en changes only while the chains shift at 10 ns, or
# with the clocks stopped, and the chain ports carry data only while the
# chains shift, so their setup is timed over ten core cycles and their
# hold on the launching edge. Sign-off's shift mode times all of them at
# 10 ns.
if {$mode eq ""} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
  # scan_en is timed against clk, and the crossing bound from clk to pclk
  # would override its ten cycles at the APB side's scan flops (top-route-3
  # repaired -567 ps there in vain)
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
}

# resets
# rst_n and presetn are asserted asynchronously and released through the
# two-flop reset synchronizers, so their only check is the recovery of
# the synchronizer flops. The bound keeps port budget and wire within one
# core cycle. There is no hold check to keep, because the synchronizer
# takes a release in any cycle. Their budgets count from the clock edge
# at the port, because a bound that ignores clock latency would otherwise
# still count the reference register's latency (-333 ps in top-cts-4).
set_input_delay -clock clk -max $test [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max $test [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk are asynchronous. Every crossing is either a single level
# into a two-flop synchronizer (req, ack, core_up) or a holding register
# (address, write data, read data) that stays stable from before
# its level is raised until the other side has sampled it, which is at
# least two cycles of the receiving clock. One clk period bounds each
# crossing well inside that window, and hold does not apply.
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
