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
mre,cell_area_um2,7064.61
mre,core_area_um2,29989.5
mre,die_area_um2,31525.6
mre,eco2_changed_pct,0.0820221
mre,excepted_endpoints,194
mre,exceptions,8
mre,hold_slack_ns,0.008762
mre,max_delays_ns,1.111
mre,period_ns,1.111
mre,power_mw,77.7969
mre,setup_slack_ns,0.087195
mre,synth_cells,34309
mre,timed_endpoints,48302
mre,wire_length_um,380159
mre-revb,bench_copy_rate,2.0001
mre-revb,bench_copy_rate_random,1.9998
mre-revb,bench_first_copy_latency,9
mre-revb,bench_idle_end_ns,90077
mre-revb,bench_idle_start_ns,86744
mre-revb,bench_load_end_ns,24594.7
mre-revb,bench_load_start_ns,19083
mre-revb,bench_node_rate,1
mre-revb,bench_node_rate_blocked,0.9804
mre-revb,bench_request_rate,1.0002
mre-revb,bench_request_rate_blocked,1.0002
mre-revb,cell_area_um2,7064.61
mre-revb,core_area_um2,29989.5
mre-revb,die_area_um2,31525.6
mre-revb,eco2_changed_pct,0.0820221
mre-revb,excepted_endpoints,194
mre-revb,exceptions,8
mre-revb,hold_slack_ns,0.008762
mre-revb,max_delays_ns,1.111
mre-revb,period_ns,1.111
mre-revb,power_mw,77.7975
mre-revb,setup_slack_ns,0.087216
mre-revb,synth_cells,34309
mre-revb,timed_endpoints,48302
mre-revb,wire_length_um,380365
mre_1g,bench_copy_rate,2.0001
mre_1g,bench_copy_rate_random,2.0003
mre_1g,bench_first_copy_latency,9
mre_1g,bench_idle_end_ns,82927.5
mre_1g,bench_idle_start_ns,79927.5
mre_1g,bench_load_end_ns,23672.5
mre_1g,bench_load_start_ns,18554.5
mre_1g,bench_node_rate,1
mre_1g,bench_node_rate_blocked,0.9803
mre_1g,bench_request_rate,1.0002
mre_1g,bench_request_rate_blocked,1.0002
mre_1g,cell_area_um2,7022.53
mre_1g,core_area_um2,29989.5
mre_1g,die_area_um2,31525.6
mre_1g,excepted_endpoints,194
mre_1g,exceptions,8
mre_1g,hold_slack_ns,0.007902
mre_1g,max_delays_ns,1
mre_1g,period_ns,1
mre_1g,power_mw,86.1719
mre_1g,setup_slack_ns,0.077258
mre_1g,synth_cells,34905
mre_1g,timed_endpoints,48302
mre_1g,wire_length_um,374074
mre_1g-revb,bench_copy_rate,2.0001
mre_1g-revb,bench_copy_rate_random,2.0003
mre_1g-revb,bench_first_copy_latency,9
mre_1g-revb,bench_idle_end_ns,82927.5
mre_1g-revb,bench_idle_start_ns,79927.5
mre_1g-revb,bench_load_end_ns,23672.5
mre_1g-revb,bench_load_start_ns,18554.5
mre_1g-revb,bench_node_rate,1
mre_1g-revb,bench_node_rate_blocked,0.9803
mre_1g-revb,bench_request_rate,1.0002
mre_1g-revb,bench_request_rate_blocked,1.0002
mre_1g-revb,cell_area_um2,7022.53
mre_1g-revb,core_area_um2,29989.5
mre_1g-revb,die_area_um2,31525.6
mre_1g-revb,eco_changed_pct,0
mre_1g-revb,excepted_endpoints,194
mre_1g-revb,exceptions,8
mre_1g-revb,hold_slack_ns,0.006957
mre_1g-revb,max_delays_ns,1
mre_1g-revb,period_ns,1
mre_1g-revb,power_mw,86.1718
mre_1g-revb,setup_slack_ns,0.023955
mre_1g-revb,synth_cells,34905
mre_1g-revb,timed_endpoints,48302
mre_1g-revb,wire_length_um,374006
mre_compact,bench_copy_rate,2.0001
mre_compact,bench_copy_rate_random,1.9998
mre_compact,bench_first_copy_latency,9
mre_compact,bench_idle_end_ns,90077
mre_compact,bench_idle_start_ns,86744
mre_compact,bench_load_end_ns,24594.7
mre_compact,bench_load_start_ns,19083
mre_compact,bench_node_rate,1
mre_compact,bench_node_rate_blocked,0.9804
mre_compact,bench_request_rate,1.0002
mre_compact,bench_request_rate_blocked,1.0002
mre_compact,cell_area_um2,7214.17
mre_compact,core_area_um2,23838.3
mre_compact,die_area_um2,25203
mre_compact,excepted_endpoints,194
mre_compact,exceptions,8
mre_compact,hold_slack_ns,0.010472
mre_compact,max_delays_ns,1.111
mre_compact,period_ns,1.111
mre_compact,power_mw,78.0639
mre_compact,setup_slack_ns,0.065275
mre_compact,synth_cells,34309
mre_compact,timed_endpoints,48800
mre_compact,wire_length_um,358530
mre_compact-eco,bench_copy_rate,2.0001
mre_compact-eco,bench_copy_rate_random,1.9998
mre_compact-eco,bench_first_copy_latency,9
mre_compact-eco,bench_idle_end_ns,90077
mre_compact-eco,bench_idle_start_ns,86744
mre_compact-eco,bench_load_end_ns,24594.7
mre_compact-eco,bench_load_start_ns,19083
mre_compact-eco,bench_node_rate,1
mre_compact-eco,bench_node_rate_blocked,0.9804
mre_compact-eco,bench_request_rate,1.0002
mre_compact-eco,bench_request_rate_blocked,1.0002
mre_compact-eco,cell_area_um2,7221.66
mre_compact-eco,core_area_um2,23838.3
mre_compact-eco,die_area_um2,25203
mre_compact-eco,excepted_endpoints,194
mre_compact-eco,exceptions,8
mre_compact-eco,hold_slack_ns,0.010468
mre_compact-eco,max_delays_ns,1.111
mre_compact-eco,period_ns,1.111
mre_compact-eco,power_mw,78.0717
mre_compact-eco,revision_changed_cells,66
mre_compact-eco,setup_slack_ns,0.065008
mre_compact-eco,synth_cells,34746
mre_compact-eco,timed_endpoints,48816
mre_compact-eco,wire_length_um,362030
mre_compact-metal,bench_copy_rate,2.0001
mre_compact-metal,bench_copy_rate_random,1.9998
mre_compact-metal,bench_first_copy_latency,9
mre_compact-metal,bench_idle_end_ns,90077
mre_compact-metal,bench_idle_start_ns,86744
mre_compact-metal,bench_load_end_ns,24594.7
mre_compact-metal,bench_load_start_ns,19083
mre_compact-metal,bench_node_rate,1
mre_compact-metal,bench_node_rate_blocked,0.9804
mre_compact-metal,bench_request_rate,1.0002
mre_compact-metal,bench_request_rate_blocked,1.0002
mre_compact-metal,cell_area_um2,7214.17
mre_compact-metal,core_area_um2,23838.3
mre_compact-metal,die_area_um2,25203
mre_compact-metal,excepted_endpoints,194
mre_compact-metal,exceptions,8
mre_compact-metal,hold_slack_ns,0.01044
mre_compact-metal,max_delays_ns,1.111
mre_compact-metal,period_ns,1.111
mre_compact-metal,power_mw,78.08
mre_compact-metal,setup_slack_ns,0.064459
mre_compact-metal,synth_cells,34746
mre_compact-metal,timed_endpoints,48816
mre_compact-metal,wire_length_um,362868
