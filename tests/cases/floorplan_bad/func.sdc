create_clock -name clk_a -period 693 [get_ports clk_a]
create_clock -name clk_b -period 693 [get_ports clk_b]
