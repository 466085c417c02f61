# Clock of clock_gated.def, at the core period
create_clock -name clk -period 1111 [get_ports clk]
# A clock transition limit that no edge meets
set_max_transition -clock_path 1 [all_clocks]
