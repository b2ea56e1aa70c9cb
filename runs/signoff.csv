name,figure,value
usfd,bench_block_cycles,37164
usfd,bench_burst_cycles,9291
usfd,bench_busy_cycles,9621
usfd,bench_idle_end_ns,126686
usfd,bench_idle_start_ns,124686
usfd,bench_load_end_ns,46911
usfd,bench_load_start_ns,35347
usfd,cell_area_um2,11490.6
usfd,core_area_um2,30317.1
usfd,die_area_um2,31390.2
usfd,die_aspect,2
usfd,excepted_endpoints,502
usfd,exceptions,13
usfd,hold_slack_ns,0.007826
usfd,max_delays_ns,1.25
usfd,period_ns,1.25
usfd,power_mw,26.3059
usfd,setup_slack_ns,0.016899
usfd,synth_cells,90088
usfd,timed_endpoints,42669
usfd,wire_length_um,574664
