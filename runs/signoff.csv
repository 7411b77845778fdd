name,figure,value
exu_exec,bench_load_request_latency_max,6
exu_exec,bench_operand_latency_max,5
exu_exec,bench_operand_latency_min,5
exu_exec,bench_sustained_ipc,2
exu_exec,cell_area_um2,2075.54
exu_exec,core_area_um2,3230.77
exu_exec,die_area_um2,3357.56
exu_exec,excepted_endpoints,0
exu_exec,exceptions,2
exu_exec,hold_slack_ns,0.004315
exu_exec,period_ns,1.25
exu_exec,power_mw,4.20742
exu_exec,setup_slack_ns,0.13484
exu_exec,synth_cells,11421
exu_exec,timed_endpoints,10008
exu_exec,wire_length_um,69401.7
exu_exec_900,bench_load_request_latency_max,6
exu_exec_900,bench_operand_latency_max,5
exu_exec_900,bench_operand_latency_min,5
exu_exec_900,bench_sustained_ipc,2
exu_exec_900,cell_area_um2,2075.54
exu_exec_900,core_area_um2,3230.77
exu_exec_900,die_area_um2,3357.56
exu_exec_900,excepted_endpoints,0
exu_exec_900,exceptions,2
exu_exec_900,hold_slack_ns,0.004315
exu_exec_900,period_ns,1.111
exu_exec_900,power_mw,4.72454
exu_exec_900,setup_slack_ns,0.089336
exu_exec_900,synth_cells,11421
exu_exec_900,timed_endpoints,10008
exu_exec_900,wire_length_um,69401.7
exu_thread,bench_load_request_latency_max,6
exu_thread,bench_operand_latency_max,5
exu_thread,bench_operand_latency_min,5
exu_thread,bench_sustained_ipc,2
exu_thread,cell_area_um2,2438.14
exu_thread,core_area_um2,4779.56
exu_thread,die_area_um2,4930.08
exu_thread,excepted_endpoints,0
exu_thread,exceptions,2
exu_thread,hold_slack_ns,0.004229
exu_thread,period_ns,1.25
exu_thread,power_mw,11.6451
exu_thread,setup_slack_ns,0.072551
exu_thread,synth_cells,12149
exu_thread,timed_endpoints,14316
exu_thread,wire_length_um,104845
exu_thread_900,bench_load_request_latency_max,6
exu_thread_900,bench_operand_latency_max,5
exu_thread_900,bench_operand_latency_min,5
exu_thread_900,bench_sustained_ipc,2
exu_thread_900,cell_area_um2,2438.14
exu_thread_900,core_area_um2,4779.56
exu_thread_900,die_area_um2,4930.08
exu_thread_900,excepted_endpoints,0
exu_thread_900,exceptions,2
exu_thread_900,hold_slack_ns,0.004229
exu_thread_900,period_ns,1.111
exu_thread_900,power_mw,12.0916
exu_thread_900,setup_slack_ns,0.041698
exu_thread_900,synth_cells,12149
exu_thread_900,timed_endpoints,14316
exu_thread_900,wire_length_um,104845
exu_top,bench_load_request_latency_max,6
exu_top,bench_operand_latency_max,5
exu_top,bench_operand_latency_min,5
exu_top,bench_sustained_ipc,2
exu_top,cell_area_um2,2375.83
exu_top,core_area_um2,38543.6
exu_top,die_area_um2,38977.7
exu_top,excepted_endpoints,0
exu_top,exceptions,2
exu_top,hold_slack_ns,0.004426
exu_top,operand_latency_spread,0
exu_top,period_ns,1.25
exu_top,power_mw,57.1299
exu_top,setup_slack_ns,0.28523
exu_top,synth_cells,11885
exu_top,timed_endpoints,14012
exu_top,wire_length_um,416271
exu_top_900,bench_load_request_latency_max,6
exu_top_900,bench_operand_latency_max,5
exu_top_900,bench_operand_latency_min,5
exu_top_900,bench_sustained_ipc,2
exu_top_900,cell_area_um2,2375.83
exu_top_900,core_area_um2,38543.6
exu_top_900,die_area_um2,38977.7
exu_top_900,excepted_endpoints,0
exu_top_900,exceptions,2
exu_top_900,hold_slack_ns,0.004426
exu_top_900,operand_latency_spread,0
exu_top_900,period_ns,1.111
exu_top_900,power_mw,60.2163
exu_top_900,setup_slack_ns,0.14623
exu_top_900,synth_cells,11885
exu_top_900,timed_endpoints,14012
exu_top_900,wire_length_um,416271
exu_top_eco,bench_load_request_latency_max,6
exu_top_eco,bench_operand_latency_max,5
exu_top_eco,bench_operand_latency_min,5
exu_top_eco,bench_sustained_ipc,2
exu_top_eco,cell_area_um2,2881.37
exu_top_eco,core_area_um2,38543.6
exu_top_eco,die_area_um2,38977.7
exu_top_eco,excepted_endpoints,0
exu_top_eco,exceptions,2
exu_top_eco,hold_slack_ns,0.010698
exu_top_eco,operand_latency_spread,0
exu_top_eco,period_ns,1.25
exu_top_eco,power_mw,66.1212
exu_top_eco,setup_slack_ns,0.054172
exu_top_eco,synth_cells,12033
exu_top_eco,timed_endpoints,13978
exu_top_eco,wire_length_um,510859
