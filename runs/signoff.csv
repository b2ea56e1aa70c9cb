name,figure,value
usfd,bench_block_cycles,37164
usfd,bench_burst_cycles,9291
usfd,bench_busy_cycles,9621
usfd,bench_idle_end_ns,126686
usfd,bench_idle_start_ns,124686
usfd,bench_load_end_ns,46911
usfd,bench_load_start_ns,35347
usfd,cell_area_um2,10783.1
usfd,core_area_um2,28226.9
usfd,die_area_um2,29262.6
usfd,die_aspect,2
usfd,excepted_endpoints,504
usfd,exceptions,13
usfd,hold_slack_ns,0.009699
usfd,max_delays_ns,1.25
usfd,period_ns,1.25
usfd,power_mw,24.3007
usfd,setup_slack_ns,0.019339
usfd,synth_cells,76976
usfd,timed_endpoints,42702
usfd,wire_length_um,531678
usfd_eco_drill,bench_block_cycles,37164
usfd_eco_drill,bench_burst_cycles,9291
usfd_eco_drill,bench_busy_cycles,9621
usfd_eco_drill,bench_idle_end_ns,126686
usfd_eco_drill,bench_idle_start_ns,124686
usfd_eco_drill,bench_load_end_ns,46911
usfd_eco_drill,bench_load_start_ns,35347
usfd_eco_drill,cell_area_um2,11607.2
usfd_eco_drill,core_area_um2,30317.1
usfd_eco_drill,die_area_um2,31390.2
usfd_eco_drill,die_aspect,2
usfd_eco_drill,excepted_endpoints,504
usfd_eco_drill,exceptions,13
usfd_eco_drill,hold_slack_ns,0.003875
usfd_eco_drill,max_delays_ns,1.25
usfd_eco_drill,period_ns,1.25
usfd_eco_drill,power_mw,24.3536
usfd_eco_drill,setup_slack_ns,0.00651
usfd_eco_drill,synth_cells,89213
usfd_eco_drill,timed_endpoints,42712
usfd_eco_drill,wire_length_um,580349
