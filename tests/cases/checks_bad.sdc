create_clock -name clk_core -period 1250 [get_ports clk_core]
