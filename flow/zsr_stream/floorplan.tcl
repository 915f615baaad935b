source $::env(ZSR_FLOW)/common/m6_bands.tcl
source $::env(ZSR_FLOW)/common/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set corner 2.0

# The reorder buffer stands near the east end, with the read data pins
# straight above it and the write data pins just west of it. Its macros
# block M2 to M4 over most of the core's height, and in the middle of the
# unit they stood across the traffic of every lane, which overflowed the
# routing over them (stream-grt-10). Here only lane 3's beats and words
# cross them.
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set buffer_width [expr {4 * [$regfile getWidth] / double($dbu) + $::env(ZSR_MACRO_GAP)}]
set row_width [expr {3 * $::env(ZSR_LANE_PITCH) + $::env(ZSR_LANE_WIDTH)}]
set offset [expr {($row_width - $width) / 2}]
set buffer_east [expr {$width - $::env(ZSR_BUFFER_MARGIN)}]
set buffer_west [expr {$buffer_east - $buffer_width}]
set write_west [expr {$buffer_west - $::env(ZSR_WRITE_ROW)}]

# north: sequencer and address channels, write data, read data
set sequencer [ports_named \
  clk rst_n scan_en scan_in scan_out \
  st_cmd_valid st_cmd_ready st_cmd_op st_cmd_addr st_done_valid st_done_op st_done_error \
  st_reg_addr st_reg_rd_data \
  axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen \
  axi_bvalid axi_bready axi_bid axi_bresp \
  axi_arvalid axi_arready axi_arid axi_araddr axi_arlen]
place_pin_row $sequencer north $corner [expr {$write_west - 1.0}]
set write [ports_named axi_wvalid axi_wready axi_wlast axi_wdata]
place_pin_row $write north $write_west [expr {$buffer_west - 1.0}]
set read [ports_named axi_rvalid axi_rready axi_rid axi_rresp axi_rlast axi_rdata]
place_pin_row $read north $buffer_west $buffer_east

# The links of lanes 1 and 2 enter the south edge above their lanes, in the
# order of the lanes' own north pins, and none under the reorder buffer,
# whose macros leave no room for the wires below them. Lanes 0 and 3 lie
# beside the unit, so their links enter its west and east edges on M4,
# from south to north in the order of the lane's north pins. On
# the south edge they needed a die at least 458 um wide, which kept the
# unit at 9 band periods and its macros across most of its height.
proc lane_link {lane} {
  return [ports_named \
    l${lane}_sv_valid l${lane}_sv_hdr_valid l${lane}_sv_hdr l${lane}_sv_data l${lane}_sv_credit \
    l${lane}_rl_credit l${lane}_rl_valid l${lane}_rl_hdr_valid l${lane}_rl_hdr l${lane}_rl_data]
}
place_pin_row [lane_link 0] west $corner [expr {$height - $corner}]
place_pin_row [lane_link 3] east $corner [expr {$height - $corner}]
foreach lane {1 2} {
  set from [expr {max($corner, $lane * $::env(ZSR_LANE_PITCH) - $offset + 1.0)}]
  set to [expr {min($width - $corner, $lane * $::env(ZSR_LANE_PITCH) + $::env(ZSR_LANE_WIDTH) - $offset - 1.0)}]
  if {$from < $buffer_east + 2.0 && $to > $buffer_west - 2.0} {
    if {$buffer_west - 2.0 - $from > $to - $buffer_east - 2.0} {
      set to [expr {$buffer_west - 2.0}]
    } else {
      set from [expr {$buffer_east + 2.0}]
    }
  }
  puts [format "lane %d link on the south edge from %.2f to %.2f um" $lane $from $to]
  place_pin_row [lane_link $lane] south $from $to
}

check_pins_placed
