source $::env(ZSR_FLOW)/common/release_port_registers.tcl
source $::env(ZSR_FLOW)/common/scan_stitch.tcl

# buffers added by timing-driven placement have no supply yet
global_connect

source $::env(ZSR_FLOW)/common/check_placed.tcl
