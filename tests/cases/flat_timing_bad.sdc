create_clock -name clk_core -period 200 [get_ports clk_core]
set_output_delay -clock clk_core 0 [get_ports data_out]
