create_clock -name clk -period 937 [get_ports clk]
