name,figure,value
vsr,bench_cycles,1497
vsr,bench_elements_per_cycle,32
vsr,bench_latency_cycles,27
vsr,bench_lone_cycles_per_chunk,4
vsr,bench_window_from_ns,267.4
vsr,bench_window_to_ns,836.8
vsr,cell_area_um2,8241.2
vsr,core_area_um2,182935
vsr,die_area_um2,184915
vsr,excepted_endpoints,552
vsr,exceptions,8
vsr,hold_slack_ns,0.003621
vsr,max_delays_ns,11.111
vsr,period_ns,1.111
vsr,power_mw,401.068
vsr,setup_slack_ns,0.009765
vsr,synth_cells,33773
vsr,timed_endpoints,57140
vsr,wire_length_um,795964
vsr_tile,bench_cycles,1497
vsr_tile,bench_elements_per_cycle,32
vsr_tile,bench_latency_cycles,27
vsr_tile,bench_lone_cycles_per_chunk,4
vsr_tile,bench_window_from_ns,267.4
vsr_tile,bench_window_to_ns,836.8
vsr_tile,cell_area_um2,5273.82
vsr_tile,core_area_um2,8734
vsr_tile,die_area_um2,9142.71
vsr_tile,excepted_endpoints,0
vsr_tile,exceptions,2
vsr_tile,hold_slack_ns,0.008618
vsr_tile,period_ns,1.111
vsr_tile,power_mw,27.7749
vsr_tile,setup_slack_ns,0.072643
vsr_tile,synth_cells,35727
vsr_tile,timed_endpoints,21448
vsr_tile,wire_length_um,185908
