# Clock of the bad input clock_no_tree.def
create_clock -name clk -period 400 [get_ports clk]
# Clock transition limit, above the slews of this small unextracted design
set_max_transition -clock_path 150 [all_clocks]
