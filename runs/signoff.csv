name,figure,value
kvpf,bench_half_from_ns,16333
kvpf,bench_half_to_ns,25866
kvpf,bench_idle_from_ns,808
kvpf,bench_idle_to_ns,4808
kvpf,bench_step_cycles,696
kvpf,bench_step_pages,908
kvpf,bench_workload_from_ns,241
kvpf,bench_workload_to_ns,22350
kvpf,cell_area_um2,14178.4
kvpf,core_area_um2,35927
kvpf,die_area_um2,37630.9
kvpf,excepted_endpoints,921
kvpf,exceptions,23
kvpf,hold_slack_ns,0.004565
kvpf,max_delays_ns,1
kvpf,period_ns,1
kvpf,power_mw,49.9074
kvpf,setup_slack_ns,0.002668
kvpf,step_drain_slack_cycles,148.8
kvpf,synth_cells,85686
kvpf,timed_endpoints,75466
kvpf,wire_length_um,926667
