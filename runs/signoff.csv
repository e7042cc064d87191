name,figure,value
fault_stall_queue,bench_idle_end_ns,2144.1
fault_stall_queue,bench_idle_start_ns,1622.1
fault_stall_queue,bench_park_beats_pct,100
fault_stall_queue,bench_release_beats_pct,100
fault_stall_queue,bench_repick_gap_cycles,1
fault_stall_queue,bench_resume_latency_cycles,7
fault_stall_queue,bench_workload_end_ns,1254.1
fault_stall_queue,bench_workload_start_ns,363.2
fault_stall_queue,cell_area_um2,19648.6
fault_stall_queue,core_area_um2,54102.9
fault_stall_queue,die_area_um2,56186.3
fault_stall_queue,excepted_endpoints,18936
fault_stall_queue,exceptions,14
fault_stall_queue,hold_slack_ns,0.01285
fault_stall_queue,max_delays_ns,15.8696
fault_stall_queue,period_ns,0.8696
fault_stall_queue,power_mw,87.2877
fault_stall_queue,setup_slack_ns,0.019578
fault_stall_queue,synth_cells,89168
fault_stall_queue,timed_endpoints,110846
fault_stall_queue,wire_length_um,1.16741e+06
