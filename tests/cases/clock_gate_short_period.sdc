# Bad input of the clock report on clock_gated.def: a period shorter than the
# path from the enable flop through its inverter to the root gate's enable
create_clock -name clk -period 100 [get_ports clk]
# Clock transition limit, above the slews of this small unextracted design
set_max_transition -clock_path 150 [all_clocks]
