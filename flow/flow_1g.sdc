# Layout constraints of the 1 GHz grade: those of mre's flow on the grade's
# functional constraints (MRE_FUNC_SDC)
source $::env(MRE_ROOT)/flow/flow.sdc

# Two core cycles for the APB clock gates' test enables, as in mre's flow
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
