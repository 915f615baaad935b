# Detailed routing runs to the router's own end, with the antenna repair
# after it, as in the partitions.
# Ports drawn on the partition pins beneath them need no wire, and get one
# inside the shared shape so that the routed check holds.
export POST_DETAIL_ROUTE_TCL = $(ZSR_FLOW)/zsr_top/post_detail_route.tcl
