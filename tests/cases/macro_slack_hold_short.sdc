# Bad input of the macro clock slack report: the constraints of
# clock_gated.sdc with a minimum delay into the memory's address that its
# path is far too short for, so hold into the macro fails.
create_clock -name clk -period 1111 [get_ports clk]
set_max_transition -clock_path 150 [all_clocks]
set_min_delay 500 -to [get_pins {u_memory/addr_in[0]}]
