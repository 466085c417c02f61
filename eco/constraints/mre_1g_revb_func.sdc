# Umangite-MRE 1 GHz grade, floorplan revision B (mre_1g-revb), functional mode.
# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# Scan is off in functional mode
# scan_en holds every scan mux and clock-gate test pin in the functional state.
set_case_analysis 0 [get_ports scan_en]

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

# Core ports, against the mean clock arrival at the port registers
set core [at_mean_arrival clk]

# Request bus, west edge
# Floorplan revision B moves the ingress output stage farther away.
set_input_delay {*}$core -max 590 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 500 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Policer updates, west edge
set_input_delay {*}$core -max 445 [get_ports {pol_valid pol_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pol_valid pol_data[*]}]

# Egress links 0 to 2 and credits, east edge
set_input_delay {*}$core -max 445 [get_ports {eg0_credit[*] eg1_credit[*] eg2_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {eg0_credit[*] eg1_credit[*] eg2_credit[*]}]
set_output_delay {*}$core -max 445 [get_ports {eg0_valid eg0_data[*] eg1_valid eg1_data[*] eg2_valid eg2_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {eg0_valid eg0_data[*] eg1_valid eg1_data[*] eg2_valid eg2_data[*]}]

# Egress link 3 and its credits, south edge, where revision B puts the
# quadrant-3 egress block
set_input_delay {*}$core -max 555 [get_ports {eg3_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {eg3_credit[*]}]
set_output_delay {*}$core -max 555 [get_ports {eg3_valid eg3_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {eg3_valid eg3_data[*]}]

# Release, north edge
set_output_delay {*}$core -max 500 [get_ports {rel_valid rel_handle[*] rel_count[*]}]
set_output_delay {*}$core -min 0 [get_ports {rel_valid rel_handle[*] rel_count[*]}]

# Scan ports, south edge
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# APB, north edge, against the APB clock
set bus [at_mean_arrival apb_clk]
set_input_delay {*}$bus -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$bus -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$bus -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Resets
# rst_n and apb_rst_n assert asynchronously and release through synchronizers,
# so they are bounded to one core period instead of a budget, and hold is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The reset synchronizers' release is judged by the recovery check, not hold.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB crossing
# Toggles pass two-flop synchronizers and the held bus is sampled after the toggle,
# so each crossing path only needs to settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Same crossing in the other direction: core answer and reset to the APB side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold is meaningless between asynchronous clocks; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# Same for the reverse direction of the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
