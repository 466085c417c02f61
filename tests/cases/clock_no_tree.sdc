# Clock of the bad input clock_no_tree.def
create_clock -name clk -period 400 [get_ports clk]
