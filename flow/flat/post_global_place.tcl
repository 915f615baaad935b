source $::env(ZSR_FLOW)/common/release_port_registers.tcl

# buffers added by timing-driven placement have no supply yet
global_connect
