name,figure,value
kvpf,bench_full_load_issue_rate,1.983
kvpf,bench_half_from_ns,19653.5
kvpf,bench_half_front_open_share,0.625
kvpf,bench_half_load_issue_rate,0.997
kvpf,bench_half_to_ns,27868.5
kvpf,bench_idle_from_ns,808
kvpf,bench_idle_to_ns,4808
kvpf,bench_step_cycles,650
kvpf,bench_step_pages,908
kvpf,bench_workload_all_from_ns,241
kvpf,bench_workload_all_to_ns,22193
kvpf,bench_workload_from_ns,25287.5
kvpf,bench_workload_to_ns,29418.5
kvpf,cell_area_um2,14004.9
kvpf,core_area_um2,35927
kvpf,die_area_um2,37630.9
kvpf,excepted_endpoints,921
kvpf,exceptions,23
kvpf,hold_slack_ns,0.002395
kvpf,max_delays_ns,1
kvpf,period_ns,1
kvpf,power_mw,58.0467
kvpf,setup_slack_ns,0.004571
kvpf,step_drain_slack_cycles,194.8
kvpf,synth_cells,85925
kvpf,timed_endpoints,75484
kvpf,wire_length_um,926471
