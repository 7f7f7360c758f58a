# Clock of the bad case, whose second flop sits behind eight buffers
create_clock -name clk -period 833 [get_ports clk]
