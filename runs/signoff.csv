name,figure,value
mre,bench_copy_rate,2.0001
mre,bench_copy_rate_random,1.9998
mre,bench_first_copy_latency,9
mre,bench_idle_end_ns,90077
mre,bench_idle_start_ns,86744
mre,bench_load_end_ns,24594.7
mre,bench_load_start_ns,19083
mre,bench_node_rate,1
mre,bench_node_rate_blocked,0.9804
mre,bench_request_rate,1.0002
mre,bench_request_rate_blocked,1.0002
mre,cell_area_um2,6560.52
mre,core_area_um2,29989.5
mre,die_area_um2,31525.6
mre,excepted_endpoints,194
mre,exceptions,9
mre,hold_slack_ns,0.00366
mre,max_delays_ns,1.111
mre,period_ns,1.111
mre,power_mw,77.4635
mre,setup_slack_ns,0.07536
mre,synth_cells,34119
mre,timed_endpoints,39031
mre,wire_length_um,355977
