source $::env(ZSR_FLOW)/common/m6_bands.tcl
source $::env(ZSR_FLOW)/zsr_top/pins.tcl
