create_clock -name clk_core -period 8.333 [get_ports clk_core]
