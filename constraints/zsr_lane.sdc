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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
# figure over the four lanes, rounded up). The op and done ports meet the
# top's lane stages. In the flat trial synthesis had merged the stages
# beside the sequencer, and their wire to lane 3 took 810 ps in and 830 ps
# out. The top now keeps one op stage a lane, which stands between the
# sequencer and the lane, and two done stages, so each wire crosses about
# half the distance: half of each flat figure beyond a register's 50 ps
# clock-to-output, plus those 50 ps, rounded up (430 and 440). The lane
# still keeps their registers at the pins.
# The tile-buffer ports run straight to the top's ports, whose budget is
# 330 ps from the top's register tree. The lane's takes 50 ps more: 20 ps
# for the top's port wire, and 30 ps for where the top's built tree clocks
# the lane's registers, up to 35.1 ps before its own at SS (top-route-8,
# early arrival on the routed levels), which the early-arrival check holds
# against clock_margin.
set tile_buffer 380
set clock_margin 30
set link_in 390
set link_out 480
set op_in 430
set done_out 440
set control 300
# Early arrival at the inputs that run straight from the top's ports. On
# the routed top no lane's registers are clocked after the top's at any
# corner (2 to 35 ps before them, top-route-8), so the inputs never come
# early; 30 ps covers the early derate of the top's route to the lane's
# clock pin at FF (about 13 ps) and a lane balanced up to 15 ps late. The
# 60 ps of the first top (top-cts-15) put a 152 ps hold buffer at SS on
# the tile-buffer write-ready input and left it 7.3 ps of setup slack
# (top-grt-27), which the top's port budget then missed by 43.7 ps.
set port_hold_budget -30
# The top's tree clocks the lanes' registers up to 35.1 ps before its own
# (top-route-8), so the tile-buffer outputs, which also run straight to
# the top's ports, must leave that much later, and 10 ps more.
set port_output_hold_budget -45
if {$mode eq "shift"} {
  set tile_buffer 3000
  set link_in 3000
  set link_out 3000
  set op_in 3000
  set done_out 3000
  set control 3000
}

# tile buffer
# The lane's south edge lies two band periods (10.8 um) above the die edge,
# below the top's core, so the top's ports reach these pins over that much
# wire and no cell (the 20 ps of the port wire above).
set tb_inputs [get_ports {tb_rd_req_ready tb_rd_valid tb_rd_data[*] tb_wr_ready}]
set tb_outputs [get_ports {tb_rd_req_valid tb_rd_req_addr[*] tb_rd_ready tb_wr_valid tb_wr_addr[*] tb_wr_data[*]}]
set_input_delay {*}$outside -max $tile_buffer $tb_inputs
# The top's tile-buffer inputs run straight from its ports to these pins,
# and the top can place no cell on them, so the lane's own hold repair
# takes the early arrival above.
set_input_delay {*}$outside -min $port_hold_budget $tb_inputs
set_output_delay {*}$outside -max $tile_buffer $tb_outputs
set_output_delay {*}$outside -min $port_output_hold_budget $tb_outputs

# save and reload links
set link_inputs [get_ports {sv_credit rl_valid rl_data[*] rl_hdr_valid rl_hdr[*]}]
set link_outputs [get_ports {sv_valid sv_data[*] sv_hdr_valid sv_hdr[*] rl_credit}]
set_input_delay {*}$outside -max $link_in $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_out $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# sequencer
set op_inputs [get_ports {op_valid op_code op_tb_index[*]}]
set done_outputs [get_ports {done_valid done_code}]
set_input_delay {*}$outside -max $op_in $op_inputs
set_input_delay {*}$outside -min 0 $op_inputs
set_output_delay {*}$outside -max $done_out $done_outputs
set_output_delay {*}$outside -min 0 $done_outputs

# reset and scan
# rst_n and scan_en come from registers that the top places beside the
# lane's pins, because each fans out to every flop of the lane. The scan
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
