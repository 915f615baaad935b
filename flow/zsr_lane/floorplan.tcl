source $::env(ZSR_FLOW)/common/m6_bands.tcl
source $::env(ZSR_FLOW)/common/pin_rows.tcl

# The staging SRAMs stand against the west and east core edges, so the
# ports sit on the stretch between them, kept 4 um clear of each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram [[ord::get_db] findMaster fakeram_256x128]
set inner_west [expr {([$core xMin] + [$sram getWidth]) / double($dbu) + 4.0}]
set inner_east [expr {([$core xMax] - [$sram getWidth]) / double($dbu) - 4.0}]

# tile buffer on the south edge
set tile_buffer [ports_named \
  tb_rd_req_valid tb_rd_req_ready tb_rd_req_addr \
  tb_rd_valid tb_rd_ready tb_rd_data \
  tb_wr_valid tb_wr_ready tb_wr_addr tb_wr_data]
place_pin_row $tile_buffer south $inner_west $inner_east

# Save link to the west, reload link to the east and the sequencer, clock,
# reset and scan between them. The stream unit repeats this order.
set north [ports_named \
  sv_valid sv_hdr_valid sv_hdr sv_data sv_credit \
  op_valid op_code op_tb_index done_valid done_code \
  clk rst_n scan_en scan_in scan_out \
  rl_credit rl_valid rl_hdr_valid rl_hdr rl_data]
place_pin_row $north north $inner_west $inner_east

check_pins_placed
