# the stream unit's clock, for synthesis of the new cells alone
create_clock -name clk -period 937 [get_ports clk]
