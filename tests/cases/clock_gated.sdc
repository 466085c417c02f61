# Clock of clock_gated.def, at the core period
create_clock -name clk -period 1111 [get_ports clk]
