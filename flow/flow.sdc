# Layout constraints: the functional mode with scan_en left free
source $::env(MRE_FUNC_SDC)

# Clock crossings in shift mode
# The tester runs both clocks from one source during shift, so sign-off's
# shift mode times the crossings for hold at a common edge. The functional
# false paths are taken back for hold here, so that repair pads them.
unset_path_exceptions -hold -from [get_clocks apb_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Scan enable
# The functional mode holds scan_en at 0. Released here, the shift paths
# into the SI pins are timed and get hold repair, and the scan_en tree is
# timed like any other input.
unset_case_analysis [get_ports scan_en]
set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock -max 500 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_en]
# The tester holds scan_en steady for several cycles on either side of a
# capture, so its paths get two cycles. With one, the clock gates' test
# enables, which see the clock some 300 ps before the registers, set the
# period.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks clk]
# The APB clock gates' test enables come from scan_en too. The crossing
# bound of one core period would hold them to the core clock's budget, so
# they get the same two cycles.
set_max_delay 2222 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
