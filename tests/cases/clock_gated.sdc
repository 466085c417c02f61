# Clock of clock_gated.def, at the core period
create_clock -name clk -period 1111 [get_ports clk]
# Clock transition limit, above the slews of this small unextracted design
set_max_transition -clock_path 150 [all_clocks]
