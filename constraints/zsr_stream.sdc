source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# scan_en free, so that the shift paths get hold repair too.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
set clk_period 937
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macro's Liberty is a typical view only, so its delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# modes
if {$mode eq "func"} {
  # scan_en is tied low in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is held high while the chains shift at 10 ns
  set_case_analysis 1 [get_ports scan_en]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [at_mean_arrival clk]

# Budgets are external delays in ps, from the flat trial run (the worst
# figure over the four lane links, rounded up).
set fabric 490
set link_in 540
set link_out 420
set sequencer_in 320
set sequencer_out 490
set control 300
# Early arrival at the ports that run straight to the top's ports, from
# the top's built tree (make early-arrival). The top clocks the unit's
# registers 10.6 to 19.4 ps after its own (top-grt-26), and up to 20.5 ps
# before them with the pin's route taken from the clock port
# (top-grt-24). The two budgets cover both with about 10 ps to spare.
set port_hold_budget -30
set port_output_hold_budget -40
if {$mode eq "shift"} {
  set fabric 3000
  set link_in 3000
  set link_out 3000
  set sequencer_in 3000
  set sequencer_out 3000
  set control 3000
}

# axi master
# The unit sits against the top's north edge under the AXI pins, so the
# top's 470 ps budget grows only by the top's port buffer (20 ps). That
# leaves no margin for where the top's tree clocks the unit's registers,
# which the early-arrival check holds against clock_margin.
set clock_margin 0
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$outside -max $fabric $axi_inputs
# The top's AXI ports run straight to these pins, and the top can place no
# cell on them, so the unit repairs hold for the top's clock skew as well.
set_input_delay {*}$outside -min $port_hold_budget $axi_inputs
set_output_delay {*}$outside -max $fabric $axi_outputs
set_output_delay {*}$outside -min $port_output_hold_budget $axi_outputs

# lane links
set lane_inputs [get_ports {l*_sv_valid l*_sv_data[*] l*_sv_hdr_valid l*_sv_hdr[*] l*_rl_credit}]
set lane_outputs [get_ports {l*_sv_credit l*_rl_valid l*_rl_data[*] l*_rl_hdr_valid l*_rl_hdr[*]}]
set_input_delay {*}$outside -max $link_in $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $link_out $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# sequencer and register port
set sequencer_inputs [get_ports {st_cmd_valid st_cmd_op st_cmd_addr[*] st_reg_addr[*]}]
set sequencer_outputs [get_ports {st_cmd_ready st_done_valid st_done_op st_done_error st_reg_rd_data[*]}]
set_input_delay {*}$outside -max $sequencer_in $sequencer_inputs
set_input_delay {*}$outside -min 0 $sequencer_inputs
set_output_delay {*}$outside -max $sequencer_out $sequencer_outputs
set_output_delay {*}$outside -min 0 $sequencer_outputs

# reset and scan
# rst_n and scan_en come from registers that the top places beside the
# unit's pins, because each fans out to every flop of the unit. The scan
# ports carry data only while the chains shift at 10 ns, so in functional
# timing they take the same short external budget.
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $control $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan enable in the flow
if {$mode eq ""} {
  # scan_en changes only between shift and capture, which run at 10 ns,
  # so its paths get ten functional cycles (9.37 ns) and keep their hold
  # check. Sign-off holds it constant in both modes.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
