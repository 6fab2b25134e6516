create_clock -period 1.0 [get_ports clk]
