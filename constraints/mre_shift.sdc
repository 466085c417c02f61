# Umangite-MRE, scan shift mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks from one 100 MHz source, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# Shift state
# scan_en stays free, so that its paths to the scan multiplexers and to the
# clock gates' test enables are timed under the 4 ns budget below. Both
# resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Electrical limits, derived at SS
# Data slews stay in the lower half of the libraries' characterized range of
# 5 to 320 ps. The clock limit is the 60 ps clock-pin target at typical times
# the smallest slow-to-typical slew ratio of the tree's buffers (1.47).
set_max_transition 160 [current_design]
set_max_transition -clock_path 85 [all_clocks]
# 32 sinks of about 0.6 fF, each with some 0.8 fF of wire, load an x1 output
# to the top of its characterized range (46 fF).
set_max_fanout 32 [current_design]

# On-chip variation, with the macros' typical-only views derated further
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Every port has 4 ns during shift
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]
set core_inputs [get_ports {req_valid req_data[*] pol_valid pol_data[*] eg*_credit[*] scan_en scan_in[*]}]
set core_outputs [get_ports {req_ready eg*_valid eg*_data[*] rel_valid rel_handle[*] rel_count[*] scan_out[*]}]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$bus -max 4000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 4000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs
