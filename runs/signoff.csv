name,figure,value
birdwing_ltm,bench_cycles,613472
birdwing_ltm,bench_latency_clocks,3501
birdwing_ltm,bench_pixels_per_clock,1
birdwing_ltm,cell_area_um2,569354
birdwing_ltm,core_area_um2,6.92606e+06
birdwing_ltm,die_area_um2,7.1864e+06
birdwing_ltm,excepted_endpoints,0
birdwing_ltm,exceptions,2
birdwing_ltm,hold_slack_ns,0.046607
birdwing_ltm,period_ns,12.86
birdwing_ltm,power_mw,172.075
birdwing_ltm,setup_slack_ns,0.045681
birdwing_ltm,synth_cells,39532
birdwing_ltm,timed_endpoints,28750
birdwing_ltm,wire_length_um,2.96759e+06
birdwing_ltm_reset,bench_cycles,613472
birdwing_ltm_reset,bench_latency_clocks,3501
birdwing_ltm_reset,bench_pixels_per_clock,1
birdwing_ltm_reset,cell_area_um2,569339
birdwing_ltm_reset,core_area_um2,6.92606e+06
birdwing_ltm_reset,die_area_um2,7.1864e+06
birdwing_ltm_reset,excepted_endpoints,0
birdwing_ltm_reset,exceptions,2
birdwing_ltm_reset,hold_slack_ns,0.027056
birdwing_ltm_reset,period_ns,12.86
birdwing_ltm_reset,power_mw,173.29
birdwing_ltm_reset,setup_slack_ns,0.010088
birdwing_ltm_reset,synth_cells,39291
birdwing_ltm_reset,timed_endpoints,28750
birdwing_ltm_reset,wire_length_um,2.9677e+06
birdwing_ltm_update,bench_cycles,613472
birdwing_ltm_update,bench_latency_clocks,3501
birdwing_ltm_update,bench_pixels_per_clock,1
birdwing_ltm_update,cell_area_um2,569339
birdwing_ltm_update,core_area_um2,6.92606e+06
birdwing_ltm_update,die_area_um2,7.1864e+06
birdwing_ltm_update,excepted_endpoints,0
birdwing_ltm_update,exceptions,2
birdwing_ltm_update,hold_slack_ns,0.027056
birdwing_ltm_update,period_ns,12.86
birdwing_ltm_update,power_mw,173.291
birdwing_ltm_update,setup_slack_ns,0.010088
birdwing_ltm_update,synth_cells,39532
birdwing_ltm_update,timed_endpoints,28750
birdwing_ltm_update,wire_length_um,2.96767e+06
