name,figure,value
exu_exec,bench_load_request_latency_max,6
exu_exec,bench_operand_latency_max,5
exu_exec,bench_operand_latency_min,5
exu_exec,bench_sustained_ipc,2
exu_exec,cell_area_um2,2191.62
exu_exec,core_area_um2,3230.77
exu_exec,die_area_um2,3357.56
exu_exec,excepted_endpoints,0
exu_exec,exceptions,2
exu_exec,hold_slack_ns,0.010045
exu_exec,period_ns,1.25
exu_exec,power_mw,4.4324
exu_exec,setup_slack_ns,0.077199
exu_exec,synth_cells,11303
exu_exec,timed_endpoints,10008
exu_exec,wire_length_um,72324.4
exu_thread,bench_load_request_latency_max,6
exu_thread,bench_operand_latency_max,5
exu_thread,bench_operand_latency_min,5
exu_thread,bench_sustained_ipc,2
exu_thread,cell_area_um2,2664.6
exu_thread,core_area_um2,4779.56
exu_thread,die_area_um2,4930.08
exu_thread,excepted_endpoints,0
exu_thread,exceptions,2
exu_thread,hold_slack_ns,0.011891
exu_thread,period_ns,1.25
exu_thread,power_mw,11.939
exu_thread,setup_slack_ns,0.025467
exu_thread,synth_cells,12110
exu_thread,timed_endpoints,14316
exu_thread,wire_length_um,108306
exu_top,bench_load_request_latency_max,6
exu_top,bench_operand_latency_max,5
exu_top,bench_operand_latency_min,5
exu_top,bench_sustained_ipc,2
exu_top,cell_area_um2,2468.01
exu_top,core_area_um2,38543.6
exu_top,die_area_um2,38977.7
exu_top,excepted_endpoints,0
exu_top,exceptions,2
exu_top,hold_slack_ns,0.014097
exu_top,operand_latency_spread,0
exu_top,period_ns,1.25
exu_top,power_mw,58.5337
exu_top,setup_slack_ns,0.208529
exu_top,synth_cells,12104
exu_top,timed_endpoints,14012
exu_top,wire_length_um,466385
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
