create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
