source $::env(ZSR_FLOW)/common/m6_bands.tcl
source $::env(ZSR_FLOW)/common/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set corner 2.0

# The read data pins lie straight above the reorder buffer, whose four
# macros stand in the middle of the north edge.
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set buffer_width [expr {4 * [$regfile getWidth] / double($dbu) + $::env(ZSR_MACRO_GAP)}]
set buffer_west [expr {($width - $buffer_width) / 2}]
set buffer_east [expr {$buffer_west + $buffer_width}]

# north: sequencer and address channels, read data, write data
set sequencer [ports_named \
  clk rst_n scan_en scan_in scan_out \
  st_cmd_valid st_cmd_ready st_cmd_op st_cmd_addr st_done_valid st_done_op st_done_error \
  st_reg_addr st_reg_rd_data \
  axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen \
  axi_bvalid axi_bready axi_bid axi_bresp \
  axi_arvalid axi_arready axi_arid axi_araddr axi_arlen]
place_pin_row $sequencer north $corner [expr {$buffer_west - 1.0}]
set read [ports_named axi_rvalid axi_rready axi_rid axi_rresp axi_rlast axi_rdata]
place_pin_row $read north $buffer_west $buffer_east
set write [ports_named axi_wvalid axi_wready axi_wlast axi_wdata]
place_pin_row $write north [expr {$buffer_east + 1.0}] [expr {$width - $corner}]

# Lane links follow their lane's north edge from west to east. Lane 0's
# bus turns east into the west edge and lane 3's west into the east edge,
# so those two run from north to south and from south to north.
proc lane_link {lane} {
  return [ports_named \
    l${lane}_sv_valid l${lane}_sv_hdr_valid l${lane}_sv_hdr l${lane}_sv_data l${lane}_sv_credit \
    l${lane}_rl_credit l${lane}_rl_valid l${lane}_rl_hdr_valid l${lane}_rl_hdr l${lane}_rl_data]
}
place_pin_row [lreverse [lane_link 0]] west $corner [expr {$height - $corner}]
place_pin_row [lane_link 1] south $corner [expr {$width / 2 - 1.0}]
place_pin_row [lane_link 2] south [expr {$width / 2 + 1.0}] [expr {$width - $corner}]
place_pin_row [lane_link 3] east $corner [expr {$height - $corner}]

check_pins_placed
