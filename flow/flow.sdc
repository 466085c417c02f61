# Layout constraints: the functional mode with scan_en left free
source $::env(MRE_FUNC_SDC)

# Scan enable
# The functional mode holds scan_en at 0. Released here, the shift paths
# into the SI pins are timed and get hold repair, and the scan_en tree is
# timed like any other input.
unset_case_analysis [get_ports scan_en]
set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock -max 500 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_en]
