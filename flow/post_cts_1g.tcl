# Clock tree of the 1 GHz grade: mre's, then each macro clock pin moved to its
# planned offset and timing repaired again
source $::env(MRE_ROOT)/flow/post_cts.tcl
source $::env(MRE_ROOT)/flow/macro_offsets.tcl

read_sdc $::env(MRE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
